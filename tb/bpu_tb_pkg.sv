// Random source and branch programs for the Unst-BPU testbench
package bpu_tb_pkg;

  // xorshift64*, so every simulator draws the same sequence from one seed
  class bpu_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [47:0] address();
      logic [31:0] upper = next();
      logic [31:0] lower = next();
      return {upper[15:0], lower};
    endfunction
  endclass

  typedef struct {
    logic [47:0] addr;
    logic [1:0]  br_valid;
    logic [1:0]  taken;
  } trace_entry_t;

  typedef enum int {
    PROGRAM_MIXED,
    PROGRAM_LOOP,
    PROGRAM_SCATTER,
    PROGRAM_ROUNDS
  } program_kind_t;

  // Correct-path block sequence, made on demand so that any index can be fetched again
  class bpu_program;
    program_kind_t kind;
    bpu_random     rng;
    trace_entry_t  trace [$];
    logic [47:0]   block_addr [32];
    logic [47:0]   scatter_addr [256];
    bit            outcome [$];
    int            region;
    int            step;
    int            iteration;
    int            trip;
    int            loop_trip;
    bit            noise_next;

    localparam int ROUNDS = 120;
    localparam int LONG_TRIP = 1025;
    localparam int LONG_BLOCKS = 5 * LONG_TRIP;
    localparam int SHORT_ROUNDS = 45;

    function new(program_kind_t program_kind, int unsigned seed);
      kind = program_kind;
      rng = new(seed);
      foreach (block_addr[k]) block_addr[k] = rng.address();
      foreach (scatter_addr[k]) scatter_addr[k] = rng.address();
      region = 0;
      step = 0;
      iteration = 0;
      trip = 5;
      loop_trip = 7;
      noise_next = 0;
    endfunction

    function trace_entry_t at(int index);
      while (trace.size() <= index) generate_next();
      return trace[index];
    endfunction

    function bit past_outcome(int distance);
      if (outcome.size() < distance) return 1'b0;
      return outcome[outcome.size() - distance];
    endfunction

    function void push(logic [47:0] addr, logic [1:0] br_valid, logic [1:0] taken);
      trace_entry_t entry;
      entry.addr = addr;
      entry.br_valid = br_valid;
      entry.taken = taken & br_valid;
      trace.push_back(entry);
      outcome.push_back(|entry.taken);
      if (outcome.size() > 64) void'(outcome.pop_front());
    endfunction

    function void next_region(int count);
      region = (region + 1) % count;
      step = 0;
      iteration = 0;
    endfunction

    function void generate_next();
      case (kind)
        PROGRAM_LOOP: generate_loop();
        PROGRAM_SCATTER: generate_scatter();
        PROGRAM_ROUNDS: generate_rounds();
        default: generate_mixed();
      endcase
    endfunction

    // one loop branch of fixed trip count, then a block without branches
    function void generate_loop();
      if (iteration <= loop_trip) begin
        push(block_addr[0], 2'b01, {1'b0, iteration < loop_trip});
        iteration++;
      end else begin
        push(block_addr[1], 2'b00, 2'b00);
        iteration = 0;
      end
    endfunction

    // Rounds of sixteen loop branches fetched in turn, so that every loop entry counts at once.
    // Part 0 puts branch k in slot k mod 2 with trips of 17 and 18, so every retired count passes 16.
    // Part 1 is one loop of 1025 trips, run five times, whose counts saturate and which the loop
    // predictor knows by the last pass. Parts 2 and 3 have short trips, with each branch in the other
    // slot and then in its own, and a branchless block at a random address after each loop block.
    // Its path bit scrambles the tagged rows, so only the loop predictor can foresee the exits. Each
    // part has addresses of its own, so every branch mispredicts in the first round and branch k
    // claims loop entry k.
    function void generate_rounds();
      int trip_count;
      bit slot;
      if (noise_next) begin
        push(rng.address(), 2'b00, 2'b00);
        noise_next = 0;
        return;
      end
      if (region == 1) begin
        push(block_addr[16], 2'b01, {1'b0, iteration % LONG_TRIP != LONG_TRIP - 1});
        iteration++;
        if (iteration == LONG_BLOCKS) next_region(4);
        return;
      end
      trip_count = (region == 0) ? 17 + step % 2 : 3 + step % 2;
      slot = step[0] ^ (region == 2);
      push((region == 0) ? block_addr[step] : scatter_addr[16 * region + step], slot ? 2'b10 : 2'b01,
           (iteration % trip_count != trip_count - 1) ? {slot, !slot} : 2'b00);
      noise_next = region >= 2;
      step++;
      if (step == 16) begin
        step = 0;
        iteration++;
        if (iteration == ((region == 0) ? ROUNDS : SHORT_ROUNDS)) next_region(4);
      end
    endfunction

    // first block of each part of the rounds program
    function int rounds_part_start(int part);
      case (part)
        0: return 0;
        1: return 16 * ROUNDS;
        2: return 16 * ROUNDS + LONG_BLOCKS;
        3: return 16 * ROUNDS + LONG_BLOCKS + 32 * SHORT_ROUNDS;
        default: return 16 * ROUNDS + LONG_BLOCKS + 64 * SHORT_ROUNDS;
      endcase
    endfunction

    function void generate_scatter();
      logic [31:0] draw = rng.next();
      push(scatter_addr[draw[7:0]], draw[9:8], draw[11:10]);
    endfunction

    function void generate_mixed();
      case (region)
        // three-block loop, a periodic branch in its head
        0: begin
          case (step)
            0: push(block_addr[0], 2'b10, {iteration[0], 1'b0});
            1: push(block_addr[1], 2'b00, 2'b00);
            default: push(block_addr[2], 2'b01, {1'b0, iteration < trip - 1});
          endcase
          step++;
          if (step == 3) begin
            step = 0;
            iteration++;
            if (iteration == trip) next_region(6);
          end
        end

        // branches that follow the global history
        1: begin
          push(block_addr[3 + step], 2'b01, {1'b0, past_outcome(3) ^ past_outcome(5)});
          step++;
          if (step == 6) next_region(6);
        end

        // biased branches for the corrector
        2: begin
          push(block_addr[9 + step], 2'b11, {rng.chance(20), rng.chance(85)});
          step++;
          if (step == 4) next_region(6);
        end

        // loop with a new trip count on every entry
        3: begin
          if (step == 0) begin
            trip = rng.range(2, 9);
            step = 1;
          end
          push(block_addr[13], 2'b01, {1'b0, iteration < trip - 1});
          iteration++;
          if (iteration == trip) begin
            next_region(6);
            trip = 5;
          end
        end

        // one-block loop, fetched back to back on itself
        4: begin
          push(block_addr[14], 2'b01, {1'b0, iteration < 14});
          iteration++;
          if (iteration == 15) next_region(6);
        end

        // straight code and an always-taken pair
        default: begin
          if (step == 0) push(block_addr[15], 2'b00, 2'b00);
          else push(block_addr[16 + rng.range(0, 3)], 2'b11, 2'b11);
          step++;
          if (step == 3) next_region(6);
        end
      endcase
    endfunction
  endclass

endpackage
