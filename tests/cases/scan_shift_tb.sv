// Scan shift through every chain of a level's netlist at the 25 MHz shift clock
module scan_shift_tb;
  logic clk_sys = 1'b0;

  // chain lengths and the level's instance, from the netlist
  `include "scan_chains.svh"

  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  always #20 clk_sys = ~clk_sys;

  // Each chain gets its own pseudo-random stream, so a chain that carries another's bits fails too.
  localparam int CHECKED = 96;
  bit [63:0] state [CHAINS];
  bit sent [CHAINS][$];
  int longest = 0;
  int errors = 0;
  int compared = 0;

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 7;
    state[chain] ^= state[chain] << 17;
    return state[chain][0];
  endfunction

  // Shift cycle n samples scan_out after n rising edges, then drives the bit for the next edge. The bit
  // driven in cycle n must show at scan_out in cycle n + LENGTH, and the output is still unknown before.
  initial begin
    foreach (LENGTH[c]) begin
      state[c] = 64'h9E37_79B9_7F4A_7C15 * (c + 1);
      if (LENGTH[c] > longest) longest = LENGTH[c];
    end
    for (int n = 0; n <= longest + CHECKED; n++) begin
      foreach (LENGTH[c]) begin
        logic seen = scan_out[PORT[c]];
        if (n == LENGTH[c] - 1 && seen !== 1'bx) begin
          errors++;
          $display("chain %0d (scan_out[%0d]): known %b one cycle before its length %0d", c, PORT[c], seen, LENGTH[c]);
        end
        if (n >= LENGTH[c] && n < LENGTH[c] + CHECKED) begin
          logic expected = sent[c][n - LENGTH[c]] ^ INVERTED[c];
          compared++;
          if (seen !== expected) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d (scan_out[%0d]): cycle %0d gives %b, expected %b from cycle %0d", c, PORT[c], n, seen,
                expected, n - LENGTH[c]);
          end
        end
        sent[c].push_back(next_bit(c));
        scan_in[PORT[c]] = sent[c][n];
      end
      @(posedge clk_sys);
      #10;
    end
    if (errors == 0) $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d bits compared", CHAINS,
      LENGTH.min()[0], longest, compared);
    else $display("SCAN FAIL: %0d errors over %0d chains", errors, CHAINS);
    $finish;
  end
endmodule
