// Oldest request of the ordering table: the eight reserved entries first, then the shared ones from the allocation
// pointer round, which is their order of age
module dma_pick_age
  import fennel_pkg::*;
(
  input  logic [ORDER_ENTRIES-1:0] request,
  input  logic [6:0]               oldest,
  output logic [ORDER_ENTRIES-1:0] grant,
  output logic [ENTRY_W-1:0]       index,
  output logic                     any
);

  logic [7:0]               reserved_grant;
  logic [ORDER_ENTRIES-9:0] shared_grant;
  logic [2:0] reserved_index;
  logic       reserved_any;
  logic [6:0] shared_index;
  logic       shared_any;

  dma_pick #(.N(8), .W(3)) u_reserved (
    .request (request[7:0]),
    .grant   (reserved_grant),
    .index   (reserved_index),
    .any     (reserved_any)
  );

  dma_pick_after #(.N(ORDER_ENTRIES - 8), .W(7)) u_shared (
    .request (request[ORDER_ENTRIES-1:8]),
    .start   (oldest),
    .grant   (shared_grant),
    .index   (shared_index),
    .any     (shared_any)
  );

  assign any = reserved_any || shared_any;
  assign grant = {reserved_any ? '0 : shared_grant, reserved_grant};
  assign index = reserved_any ? ENTRY_W'(reserved_index) : ENTRY_W'(shared_index + 7'd8);

endmodule
