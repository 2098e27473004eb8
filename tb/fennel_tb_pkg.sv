// Bench-wide state shared by the neighbour models
package fennel_tb_pkg;
  import fennel_ref::*;

  // random numbers, the same in every simulator for one seed
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ ({32'd0, seed} * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit <= 1) return 0;
    return int'(random64() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Each neighbour model draws from a stream of its own, so that the order in which the simulator runs the
  // models in one time step does not change what they draw.
  int unsigned bench_seed = 1;

  class RandomStream;
    bit [63:0] state;

    function new(int unsigned stream);
      state = 64'h2545_F491_4F6C_DD1D ^ ({32'd0, bench_seed} * 64'h9E37_79B9_7F4A_7C15)
            ^ ({32'd0, stream} * 64'hC2B2_AE3D_27D4_EB4F);
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Which core holds or is filling a line, and which may store to it. The cores keep each other coherent
  // outside the block, so a line is owned by at most one core and never shared while owned.
  bit [1:0] holders [line_t];
  bit [1:0] owners [line_t];

  function automatic bit other_holds(int core, line_t line);
    return holders.exists(line) && holders[line][1-core];
  endfunction

  function automatic bit other_owns(int core, line_t line);
    return owners.exists(line) && owners[line][1-core];
  endfunction

  function automatic void set_holder(int core, line_t line, bit holds, bit owns);
    if (!holders.exists(line)) begin
      holders[line] = '0;
      owners[line] = '0;
    end
    holders[line][core] = holds;
    owners[line][core] = owns;
  endfunction

  // Lines given to the random traffic, shared by the cores and the DMA ports.
  line_t line_pool[$];

  function automatic line_t pool_line();
    return line_pool[random_below(line_pool.size())];
  endfunction

endpackage
