// ============================================================================
// spm_tb.sv  Self-checking top-level testbench of spm
// ============================================================================

module spm_tb;

  import spm_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real APB_PERIOD_NS   = 25.0;
  localparam real TEST_PERIOD_NS  = 10.0;
  localparam int  MAX_ERRORS      = 5;
  localparam int  APB_TIMEOUT     = 200;
  localparam int  COUNTER_WINDOW  = 32;
  localparam int  CONTROL_LAG     = 16;
  localparam int  STATUS_LAG_PCLK = 4;
  localparam int  BIST_START_LAG  = 12;

  // Stall cycles of a run that starts with no request waiting. A run with a
  // capture window is timed partly on test_clk, so only a range is judged.
  localparam int  BIST_STALL_CYCLES = 5140;
  localparam int  BIST_MIN_CYCLES   = 5120;
  localparam int  BIST_MAX_CYCLES   = 6000;

  // The capture window opens inside the march's second element (read 0,
  // write 1), whose lost writes the third element reads back.
  localparam int  WINDOW_START    = 800;
  localparam int  WINDOW_PULSES   = 100;

  // Both counters carry into their upper half once past this count
  localparam int  CARRY_COUNT     = 65536 + 1000;

  // APB outputs are sampled this long after the falling pclk edge, just
  // ahead of the rising edge that completes the transfer.
  localparam real APB_SAMPLE_NS   = 11.5;
  localparam real TEST_SAMPLE_NS  = 4.0;

  // Register map
  localparam bit [11:0] STATUS      = 12'h000;
  localparam bit [11:0] CONTROL     = 12'h004;
  localparam bit [11:0] BIST_RESULT = 12'h008;
  localparam bit [11:0] STALL_COUNT = 12'h00C;
  localparam bit [11:0] CONFLICT0   = 12'h010;

  localparam bit [31:0] CORE_READY  = 32'h01;
  localparam bit [31:0] BIST_BUSY   = 32'h02;
  localparam bit [31:0] BIST_DONE   = 32'h04;
  localparam bit [31:0] BIST_FAIL   = 32'h08;
  localparam bit [31:0] STALL_BIT   = 32'h10;
  localparam bit [31:0] BIST_RUN    = 32'h01;
  localparam bit [31:0] CLEAR       = 32'h02;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk          = 0;
  logic        pclk         = 0;
  logic        test_clk     = 0;
  logic        rst_n        = 0;
  logic        presetn      = 0;

  logic        ls_valid [PORTS];
  logic        ls_write [PORTS];
  logic [11:0] ls_addr  [PORTS];
  logic [31:0] ls_wdata [PORTS];
  wire  [31:0] ls_rdata [PORTS];
  wire         stall;

  logic        apb_sel      = 0;
  logic        apb_enable   = 0;
  logic        apb_write    = 0;
  logic [11:0] apb_addr     = 0;
  logic [31:0] apb_wdata    = 0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  logic        test_mode    = 0;
  logic        test_scan_en = 0;
  logic [5:0]  scan_in      = 0;
  wire  [5:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  spm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ls0_valid    (ls_valid[0]),
    .ls0_write    (ls_write[0]),
    .ls0_addr     (ls_addr[0]),
    .ls0_wdata    (ls_wdata[0]),
    .ls0_rdata    (ls_rdata[0]),
    .ls1_valid    (ls_valid[1]),
    .ls1_write    (ls_write[1]),
    .ls1_addr     (ls_addr[1]),
    .ls1_wdata    (ls_wdata[1]),
    .ls1_rdata    (ls_rdata[1]),
    .ls2_valid    (ls_valid[2]),
    .ls2_write    (ls_write[2]),
    .ls2_addr     (ls_addr[2]),
    .ls2_wdata    (ls_wdata[2]),
    .ls2_rdata    (ls_rdata[2]),
    .ls3_valid    (ls_valid[3]),
    .ls3_write    (ls_write[3]),
    .ls3_addr     (ls_addr[3]),
    .ls3_wdata    (ls_wdata[3]),
    .ls3_rdata    (ls_rdata[3]),
    .ls4_valid    (ls_valid[4]),
    .ls4_write    (ls_write[4]),
    .ls4_addr     (ls_addr[4]),
    .ls4_wdata    (ls_wdata[4]),
    .ls4_rdata    (ls_rdata[4]),
    .ls5_valid    (ls_valid[5]),
    .ls5_write    (ls_write[5]),
    .ls5_addr     (ls_addr[5]),
    .ls5_wdata    (ls_wdata[5]),
    .ls5_rdata    (ls_rdata[5]),
    .ls6_valid    (ls_valid[6]),
    .ls6_write    (ls_write[6]),
    .ls6_addr     (ls_addr[6]),
    .ls6_wdata    (ls_wdata[6]),
    .ls6_rdata    (ls_rdata[6]),
    .ls7_valid    (ls_valid[7]),
    .ls7_write    (ls_write[7]),
    .ls7_addr     (ls_addr[7]),
    .ls7_wdata    (ls_wdata[7]),
    .ls7_rdata    (ls_rdata[7]),
    .stall        (stall),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #1.3;
    forever #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ==========================================================================
  // Bench state shared by the core loop and the test sequence
  // ==========================================================================

  typedef enum int {
    IDLE,
    PREFILL,
    SPREAD,
    SWEEP_READ,
    RANDOM,
    HOTBANK,
    LONGSTALL
  } mode_t;

  ScratchpadModel model = new();
  Beat            script[$];

  longint      cycle            = 0;
  bit          checking         = 0;
  bit          rst_target       = 0;
  mode_t       mode             = IDLE;
  int          spread_step      = 0;
  int          valid_percent    = 90;
  int          write_percent    = 50;
  int          address_span     = WORDS;
  int          hot_bank         = 3;
  int          hot_span         = 16;
  int          burst_period     = 0;
  int          burst_length     = 2;
  int          stream_step      = 0;
  longint      array_total      = 0;
  longint      accepted_total   = 0;
  longint      stall_total      = 0;
  bit [31:0]   last_rdata [PORTS];

  // BIST tracking
  bit          bist_armed       = 0;
  longint      bist_armed_cycle = 0;
  bit          bist_active      = 0;
  int          bist_runs        = 0;
  int          stall_run        = 0;
  int          waiting_run      = 0;
  bit          bist_window      = 0;

  // Counter bookkeeping: prefix sums of stall and conflict cycles
  longint      stall_prefix[$];
  longint      conflict_prefix [BANKS][$];
  longint      count_from_lo    = 0;
  longint      count_from_hi    = 0;
  bit          clear_on         = 0;
  longint      clear_since      = 0;

  initial begin
    stall_prefix.push_back(0);
    for (int b = 0; b < BANKS; b++)
      conflict_prefix[b].push_back(0);
    for (int p = 0; p < PORTS; p++) begin
      ls_valid[p]   = 0;
      ls_write[p]   = 0;
      ls_addr[p]    = 0;
      ls_wdata[p]   = 0;
      last_rdata[p] = 0;
    end
  end

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns, core cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Request generation
  // ==========================================================================

  function automatic bit [11:0] address(int bank, int word);
    return {word[8:0], bank[2:0]};
  endfunction

  // Inputs in a cycle that accepts nothing are random, with addresses in the
  // span that the traffic reads, so that an accepted one shows in the data.
  function automatic Beat garbage_beat();
    Beat beat = new();
    for (int p = 0; p < PORTS; p++) begin
      beat.valid[p] = chance(60);
      beat.write[p] = chance(60);
      beat.addr[p]  = (mode == HOTBANK || mode == LONGSTALL) ? address(hot_bank, below(hot_span))
                                                             : 12'(below(address_span));
      beat.wdata[p] = random32();
    end
    return beat;
  endfunction

  function automatic Beat traffic_beat();
    Beat beat = new();
    int  bank;
    for (int p = 0; p < PORTS; p++) begin
      beat.wdata[p] = random32();
      beat.addr[p]  = 12'(below(WORDS));
    end
    case (mode)
      PREFILL, SPREAD, SWEEP_READ: begin
        for (int p = 0; p < PORTS; p++) begin
          bank          = (p + spread_step) % BANKS;
          beat.valid[p] = 1;
          beat.write[p] = (mode == PREFILL) || (mode == SPREAD && chance(write_percent));
          beat.addr[p]  = (mode == SPREAD) ? address(bank, below(address_span / BANKS))
                                           : address(bank, spread_step % 512);
        end
        spread_step++;
      end
      RANDOM: begin
        for (int p = 0; p < PORTS; p++) begin
          beat.valid[p] = chance(valid_percent);
          beat.write[p] = chance(write_percent);
          beat.addr[p]  = 12'(below(address_span));
        end
      end
      HOTBANK: begin
        for (int p = 0; p < PORTS; p++) begin
          beat.valid[p] = chance(valid_percent);
          beat.write[p] = chance(write_percent);
          beat.addr[p]  = address(hot_bank, below(hot_span));
        end
      end
      LONGSTALL: begin
        // Port 0 streams to the other banks in turn, writing 16 words of
        // each and then reading them back.
        bank = stream_step % (BANKS - 1);
        bank = (bank >= hot_bank) ? bank + 1 : bank;
        beat.valid[0] = 1;
        beat.write[0] = ((stream_step / 112) % 2) == 0;
        beat.addr[0]  = address(bank, (stream_step / 7) % 16);
        stream_step++;
        for (int p = 1; p < PORTS; p++) begin
          beat.valid[p] = (burst_period == 0) || ((array_total % burst_period) < burst_length);
          beat.write[p] = chance(write_percent);
          beat.addr[p]  = address(hot_bank, below(hot_span));
        end
      end
      default: ;
    endcase
    return beat;
  endfunction

  // ==========================================================================
  // Core cycle: check outputs, step the model, drive the next inputs
  // ==========================================================================

  function automatic void check_rdata(bit array_cycle);
    Read read;
    for (int p = 0; p < PORTS; p++) begin
      if (model.in_reset) begin
        if (ls_rdata[p] !== 32'h0)
          fail($sformatf("port %0d rdata %08h during core reset, expected zero", p, ls_rdata[p]));
        last_rdata[p] = 0;
        continue;
      end
      read = array_cycle ? model.release_due(p) : null;
      if (array_cycle && model.release_missed(p))
        fail($sformatf("port %0d read of array cycle %0d was never released", p, model.pending[p][0].array_cycle));
      if (read != null) begin
        if (!read.accepts(ls_rdata[p]))
          fail($sformatf("port %0d read of %03h issued in array cycle %0d returned %08h, expected %s",
                         p, read.addr, read.array_cycle, ls_rdata[p], read.describe()));
        last_rdata[p] = ls_rdata[p];
      end else if (ls_rdata[p] !== last_rdata[p]) begin
        fail($sformatf("port %0d rdata changed to %08h in a cycle that releases nothing (array cycle %0d, stall %0b)",
                       p, ls_rdata[p], model.array_count, !array_cycle));
        last_rdata[p] = ls_rdata[p];
      end
    end
  endfunction

  function automatic void core_step();
    bit  stall_seen;
    bit  expected;
    bit  judge;
    bit  array_cycle;
    Beat beat;

    stall_seen = (stall !== 1'b0);
    judge      = checking && !test_mode;

    if (!test_mode && !test_scan_en && scan_out !== 6'b0)
      fail($sformatf("scan_out %b in functional operation", scan_out));

    // Stall against the model, with BIST runs taken from the design
    expected = model.stall_next;
    if (judge && !model.in_reset) begin
      if (bist_active) begin
        if (stall_seen) begin
          expected = 1;
        end else begin
          if (!model.is_empty())
            fail($sformatf("BIST ended with %0d accepted requests not served", model.waiting_total()));
          if (bist_window) begin
            if (stall_run < BIST_MIN_CYCLES || stall_run > BIST_MAX_CYCLES)
              fail($sformatf("BIST held stall for %0d cycles, expected %0d to %0d", stall_run, BIST_MIN_CYCLES, BIST_MAX_CYCLES));
          end else if (stall_run != BIST_STALL_CYCLES + waiting_run) begin
            fail($sformatf("BIST held stall for %0d cycles, %0d of them with requests waiting, expected exactly %0d",
                           stall_run, waiting_run, BIST_STALL_CYCLES + waiting_run));
          end
          bist_active = 0;
          bist_window = 0;
          bist_runs++;
          model.fill_zero();
        end
      end else if (bist_armed) begin
        // A BIST stall that begins inside a stall of the traffic's own shows
        // only when the model's stall ends, so the start lag is not judged then.
        if (stall_seen && !expected) begin
          bist_active = 1;
          bist_armed  = 0;
          expected    = 1;
        end else if (!stall_seen && cycle > bist_armed_cycle + BIST_START_LAG) begin
          fail("BIST_RUN rose but stall did not rise for a BIST run");
          bist_armed = 0;
        end
      end
    end
    if (judge) begin
      if ($isunknown(stall))
        fail("stall is unknown");
      else if (stall_seen != expected)
        fail($sformatf("stall is %0b, expected %0b (%s), array cycle %0d",
                       stall_seen, expected, expected ? model.stall_reason : "no stall rule holds", model.array_count));
    end
    stall_run = stall_seen ? stall_run + 1 : 0;

    // Stall cycles in which the banks still serve accepted requests
    if (!stall_seen)
      waiting_run = 0;
    else if (!model.is_empty())
      waiting_run++;

    // Released data, or held data
    array_cycle = judge && !stall_seen && !model.in_reset;
    if (judge)
      check_rdata(array_cycle);

    // Service decisions of this cycle
    if (judge && !model.in_reset)
      model.service(cycle);

    // Inputs of this cycle
    // In test mode the tester drives the array ports with writes of noise,
    // so that the flops behind them move and any path to the macros' enables
    // shows. Reads are left out, because the groups' and the top's reply
    // pipelines run on different shift phases and their checks do not hold.
    if (!judge && test_mode) begin
      beat = garbage_beat();
      for (int p = 0; p < PORTS; p++)
        beat.write[p] = 1;
    end else if (!judge)
      beat = new();
    else if (!array_cycle)
      beat = garbage_beat();
    else if (script.size() != 0)
      beat = script.pop_front();
    else
      beat = traffic_beat();
    for (int p = 0; p < PORTS; p++) begin
      ls_valid[p] = beat.valid[p];
      ls_write[p] = beat.write[p];
      ls_addr[p]  = beat.addr[p];
      ls_wdata[p] = beat.wdata[p];
    end

    // Reset edges are driven here, away from the clock edge
    if (rst_target == 0 && rst_n == 1) begin
      rst_n = 0;
      model.reset_assert(cycle);
      if (test_mode || bist_active)
        model.forget_memory();
      bist_active = 0;
      bist_armed  = 0;
      bist_window = 0;
      for (int p = 0; p < PORTS; p++)
        last_rdata[p] = 0;
    end else if (rst_target == 1 && rst_n == 0) begin
      rst_n = 1;
      model.reset_release();
      count_from_lo = cycle + 2;
      count_from_hi = (count_from_hi > cycle + 2) ? count_from_hi : cycle + 2;
    end else if (array_cycle) begin
      model.issue(beat, cycle);
      array_total++;
      for (int p = 0; p < PORTS; p++)
        accepted_total += beat.valid[p];
    end
    model.next_stall(cycle);

    // Counter history
    stall_total += stall_seen;
    stall_prefix.push_back(stall_prefix[cycle] + stall_seen);
    for (int b = 0; b < BANKS; b++)
      conflict_prefix[b].push_back(conflict_prefix[b][cycle] + ((judge && model.conflict[b]) ? 1 : 0));
    cycle++;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      core_step();
    end
  end

  // Outputs are never unknown once the core reset has acted
  always @(negedge clk) begin
    if (checking && !test_mode && $isunknown({ls_rdata[0], ls_rdata[1], ls_rdata[2], ls_rdata[3], ls_rdata[4],
                                              ls_rdata[5], ls_rdata[6], ls_rdata[7], scan_out}))
      fail("a load/store output or scan_out is unknown");
  end

  // No APB transfer completes during an APB reset
  always @(negedge pclk) begin
    if (checking && !presetn && apb_ready !== 1'b0)
      fail("apb_ready is high during APB reset");
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_array_cycles(int count);
    longint target = array_total + count;
    while (array_total < target)
      @(posedge clk);
  endtask

  // Stop traffic and wait until every accepted request is served and released
  task automatic drain();
    mode = IDLE;
    script.delete();
    wait_cycles(2);
    while (!model.is_empty() || bist_active || bist_armed)
      @(posedge clk);
    wait_array_cycles(LATENCY + 2);
  endtask

  task automatic set_core_reset(bit asserted);
    @(posedge clk);
    rst_target = !asserted;
    wait_cycles(2);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // In test mode the APB domain runs on test_clk
  task automatic apb_clock_fall();
    if (test_mode)
      @(negedge test_clk);
    else
      @(negedge pclk);
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output int waits,
                              output longint done_cycle);
    apb_clock_fall();
    apb_sel    = 1;
    apb_enable = 0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    apb_clock_fall();
    apb_enable = 1;
    waits      = 0;
    forever begin
      #(test_mode ? TEST_SAMPLE_NS : APB_SAMPLE_NS);
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %03h got no ready", addr));
        break;
      end
      apb_clock_fall();
    end
    rdata      = apb_rdata;
    slverr     = apb_slverr;
    done_cycle = cycle;
    apb_clock_fall();
    apb_sel    = 0;
    apb_enable = 0;
    apb_write  = 0;
    apb_addr   = 12'(random32());
    apb_wdata  = random32();
  endtask

  // Register of the APB domain, or an error response: no wait state
  task automatic apb_read_check(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, bit error);
    bit [31:0] rdata;
    bit        slverr;
    int        waits;
    longint    done;
    apb_transfer(0, addr, 0, rdata, slverr, waits, done);
    if (slverr !== error)
      fail($sformatf("APB read of %03h: slverr %0b, expected %0b", addr, slverr, error));
    if (waits != 0)
      fail($sformatf("APB read of %03h took %0d wait states, expected none", addr, waits));
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("APB read of %03h returned %08h, expected %08h under mask %08h", addr, rdata, expected, mask));
  endtask

  task automatic apb_write_check(bit [11:0] addr, bit [31:0] wdata, bit error);
    bit [31:0] rdata;
    bit        slverr;
    int        waits;
    longint    done;
    apb_transfer(1, addr, wdata, rdata, slverr, waits, done);
    if (slverr !== error)
      fail($sformatf("APB write of %03h: slverr %0b, expected %0b", addr, slverr, error));
    if (waits != 0)
      fail($sformatf("APB write of %03h took %0d wait states, expected none", addr, waits));
  endtask

  // CONTROL, with the bench's view of what the core domain will see
  task automatic write_control(bit [31:0] value);
    bit [31:0] rdata;
    bit        slverr;
    int        waits;
    longint    done;
    bit        was_clear = clear_on;
    apb_transfer(1, CONTROL, value, rdata, slverr, waits, done);
    if (slverr !== 0 || waits != 0)
      fail($sformatf("APB write of CONTROL: slverr %0b, %0d wait states", slverr, waits));
    control_done = done;
    if ((value & CLEAR) != 0 && !was_clear) begin
      clear_on    = 1;
      clear_since = done;
    end
    if ((value & CLEAR) == 0 && was_clear)
      release_clear(done);
  endtask

  longint control_done = 0;

  // The core may see CLEAR fall within the core cycle in progress
  function automatic void release_clear(longint at);
    clear_on      = 0;
    count_from_lo = at - 1;
    count_from_hi = at + CONTROL_LAG;
  endfunction

  // Core-domain register: wait states, or an error while the core is in reset
  task automatic core_register_read(bit [11:0] addr, output bit [31:0] rdata, output longint done);
    bit slverr;
    int waits;
    apb_transfer(0, addr, 0, rdata, slverr, waits, done);
    if (!rst_n) begin
      if (slverr !== 1 || rdata !== 0)
        fail($sformatf("APB read of core register %03h in core reset: slverr %0b rdata %08h, expected error and zero",
                       addr, slverr, rdata));
    end else begin
      if (slverr !== 0)
        fail($sformatf("APB read of core register %03h: unexpected slverr", addr));
      if (waits == 0)
        fail($sformatf("APB read of core register %03h completed without a wait state", addr));
    end
  endtask

  function automatic longint stall_between(longint from, longint to);
    return stall_prefix[to] - stall_prefix[from];
  endfunction

  // A counter read returns a value the counter held within the last few
  // cycles: it lies between the count at COUNTER_WINDOW cycles before the
  // read completed and the count at its completion.
  task automatic check_counter(int which);
    bit [11:0] addr = (which < 0) ? STALL_COUNT : CONFLICT0 + 12'(4 * which);
    bit [31:0] value;
    longint    done;
    longint    low;
    longint    high;
    longint    early;
    string     name = (which < 0) ? "STALL_COUNT" : $sformatf("CONFLICT%0d", which);
    core_register_read(addr, value, done);
    if (!rst_n)
      return;
    if (clear_on) begin
      if (done - COUNTER_WINDOW > clear_since + CONTROL_LAG && value != 0)
        fail($sformatf("%s reads %0d while CLEAR is set", name, value));
      return;
    end
    if (count_from_hi > done) begin
      if (value > done - count_from_lo + 1)
        fail($sformatf("%s reads %0d just after it was cleared", name, value));
      return;
    end
    early = done - COUNTER_WINDOW;
    if (early < count_from_hi)
      early = count_from_hi;
    if (which < 0) begin
      high = stall_prefix[done] - stall_prefix[count_from_lo];
      low  = (early <= done) ? stall_prefix[early] - stall_prefix[count_from_hi] : 0;
    end else begin
      high = conflict_prefix[which][done] - conflict_prefix[which][count_from_lo];
      low  = (early <= done) ? conflict_prefix[which][early] - conflict_prefix[which][count_from_hi] : 0;
    end
    if (low < 0)
      low = 0;
    if (value < low || value > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic check_all_counters();
    check_counter(-1);
    for (int b = 0; b < BANKS; b++)
      check_counter(b);
  endtask

  // With the array idle and CLEAR low the counters stand still, so each
  // read must give exactly the bench's own count. The count must also have
  // started with the array idle, or its first cycle is not known exactly.
  task automatic check_idle_counters();
    bit [31:0] value;
    longint    done;
    longint    expected;
    longint    unsure;
    bit [11:0] addr;
    string     name;
    for (int which = -1; which < BANKS; which++) begin
      addr = (which < 0) ? STALL_COUNT : CONFLICT0 + 12'(4 * which);
      name = (which < 0) ? "STALL_COUNT" : $sformatf("CONFLICT%0d", which);
      core_register_read(addr, value, done);
      if (which < 0) begin
        expected = stall_prefix[done] - stall_prefix[count_from_lo];
        unsure   = stall_prefix[count_from_hi] - stall_prefix[count_from_lo];
      end else begin
        expected = conflict_prefix[which][done] - conflict_prefix[which][count_from_lo];
        unsure   = conflict_prefix[which][count_from_hi] - conflict_prefix[which][count_from_lo];
      end
      if (unsure != 0)
        fail($sformatf("%s has %0d events in the cycles where its count started, so no exact value is known", name, unsure));
      else if (64'(value) != expected)
        fail($sformatf("%s reads %0d (%08h), expected exactly %0d (%08h)", name, value, value, expected, 32'(expected)));
    end
  endtask

  function automatic longint stall_count_now();
    return stall_prefix[cycle] - stall_prefix[count_from_lo];
  endfunction

  function automatic longint conflict_count_now(int bank);
    return conflict_prefix[bank][cycle] - conflict_prefix[bank][count_from_lo];
  endfunction

  // STATUS bits lag the core, so they are read only when steady
  task automatic check_status(bit [31:0] expected, bit [31:0] mask);
    repeat (STATUS_LAG_PCLK) @(posedge pclk);
    apb_read_check(STATUS, expected, mask | 32'hFFFF_FFE0, 0);
  endtask

  task automatic set_apb_reset(bit asserted);
    @(negedge pclk);
    presetn = !asserted;
    if (asserted && clear_on)
      release_clear(cycle);
  endtask

  // ==========================================================================
  // Power-up and common reset
  // ==========================================================================

  task automatic power_up();
    string   name;
    int      seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    rst_target = 0;
    presetn    = 1;

    // The reset synchronizers start from random states, and a stage that
    // starts low gives the reset no falling edge. Their test-mode bypass
    // passes the raw edges to every register, also to registers behind a
    // stopped clock gate, before the first clock edge.
    test_mode  = 1;
    #1;
    presetn    = 0;
    rst_n      = 1;
    #1;
    rst_n      = 0;
    #1;
    test_mode  = 0;
    wait_cycles(4);
    checking = 1;
    wait_cycles(4);
    set_core_reset(0);
    repeat (3) @(negedge pclk);
    presetn = 1;
    repeat (3) @(posedge pclk);
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Every array cycle each port goes to a different bank
  task automatic run_spread();
    longint first_accepted;
    longint first_cycle;
    real    rate;
    power_up();
    mode = PREFILL;
    wait_array_cycles(512);
    mode          = SPREAD;
    address_span  = WORDS;
    write_percent = 40;
    wait_array_cycles(100);
    first_accepted = accepted_total;
    first_cycle    = cycle;
    wait_cycles(1000);
    rate = real'(accepted_total - first_accepted) / real'(cycle - first_cycle);
    $display("FIGURE spread_accesses_per_cycle %0.3f", rate);
    if (rate < 8.0)
      fail($sformatf("spread traffic gave %0.3f accesses per cycle, expected 8", rate));
    if (stall_between(first_cycle, cycle) != 0)
      fail("spread traffic raised stall");
    drain();
  endtask

  // All ports stream mixed random reads and writes to every bank
  task automatic run_workload();
    longint first_accepted;
    longint first_cycle;
    longint first_stall;
    power_up();
    mode = PREFILL;
    wait_array_cycles(512);
    mode          = RANDOM;
    valid_percent = 90;
    write_percent = 50;
    address_span  = WORDS;
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    first_accepted = accepted_total;
    first_cycle    = cycle;
    first_stall    = stall_total;
    wait_cycles(3000);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    $display("FIGURE workload_accesses_per_cycle %0.3f", real'(accepted_total - first_accepted) / real'(cycle - first_cycle));
    $display("FIGURE workload_stall_rate %0.4f", real'(stall_total - first_stall) / real'(cycle - first_cycle));
    drain();
    check_all_counters();
  endtask

  // Every port on one bank, sustained
  task automatic run_hotbank();
    power_up();
    valid_percent = 100;
    write_percent = 50;
    hot_span      = 16;
    for (int round = 0; round < 3; round++) begin
      hot_bank = (round * 5 + 3) % BANKS;
      mode     = HOTBANK;
      wait_cycles(500);
      mode = IDLE;
      wait_cycles(6);
    end
    valid_percent = 70;
    hot_bank      = 0;
    mode          = HOTBANK;
    wait_cycles(400);
    $display("FIGURE hotbank_stall_rate %0.4f", real'(stall_total) / real'(cycle));
    drain();
  endtask

  // One port streams uncontended while seven hold one bank
  task automatic run_longstall();
    power_up();
    hot_bank      = 5;
    hot_span      = 24;
    write_percent = 30;

    // Seven reads of one bank in two consecutive array cycles
    burst_period = 40;
    burst_length = 2;
    mode         = LONGSTALL;
    wait_array_cycles(800);

    // Seven ports hold the bank, the longest stalls
    burst_period = 0;
    wait_cycles(1200);
    drain();
  endtask

  // Test one core reset in mid-traffic and the first array cycle after it
  task automatic core_reset_case(longint hold, bit with_apb);
    Beat       first;
    Beat       second;
    Beat       known;
    bit [31:0] value;
    longint    done;

    // Words that array cycles 0 and 1 will read
    known = new();
    for (int p = 0; p < PORTS; p++)
      add_request(known, p, 1, address(p, 500 + p), random32());
    script.push_back(known);
    wait_cycles(40);

    set_core_reset(1);
    if (with_apb) begin
      wait_cycles(12);
      core_register_read(STALL_COUNT, value, done);
      check_status(0, CORE_READY);
      write_control(CLEAR);
      apb_read_check(CONTROL, CLEAR, 32'hFFFF_FFFF, 0);
      write_control(0);
    end
    wait_cycles(hold);

    // Writes in array cycle 0 and reads of them in array cycle 1
    first  = new();
    second = new();
    for (int p = 0; p < PORTS; p++) begin
      first.valid[p]  = 1;
      first.write[p]  = (p % 2) == 0;
      first.addr[p]   = address(p, 500 + p);
      first.wdata[p]  = random32();
      second.valid[p] = 1;
      second.write[p] = 0;
      second.addr[p]  = address((p + 2) % BANKS, 500 + (p + 2) % BANKS);
    end
    script.push_back(first);
    script.push_back(second);
    set_core_reset(0);
    while (script.size() != 0)
      @(posedge clk);
  endtask

  task automatic run_resets();
    bit [31:0] rdata;
    bit        slverr;
    int        waits;
    longint    done;

    power_up();
    mode          = RANDOM;
    address_span  = 512;
    valid_percent = 80;
    wait_cycles(600);

    // Core reset alone, random traffic on
    core_reset_case(20, 1);
    wait_cycles(300);
    check_status(CORE_READY, CORE_READY);
    check_counter(-1);

    // Core reset with full conflict queues, at each bank in turn
    hot_span      = 64;
    valid_percent = 100;
    mode          = HOTBANK;
    for (int bank = 0; bank < BANKS; bank++) begin
      hot_bank = (bank + 6) % BANKS;
      wait_cycles(bank == 0 ? 120 : 20);
      core_reset_case(3, 0);
    end
    mode          = RANDOM;
    valid_percent = 85;
    wait_cycles(300);

    // APB reset alone, core traffic checked throughout
    write_control(CLEAR);
    wait_cycles(20);
    set_apb_reset(1);
    @(negedge pclk);
    apb_sel   = 1;
    apb_write = 0;
    apb_addr  = CONTROL;
    @(negedge pclk);
    apb_enable = 1;
    repeat (8) begin
      #(APB_SAMPLE_NS);
      if (apb_ready !== 1'b0)
        fail("apb_ready is high during APB reset");
      @(negedge pclk);
    end
    apb_sel    = 0;
    apb_enable = 0;
    repeat (4) @(negedge pclk);
    set_apb_reset(0);

    // CONTROL, in the APB domain, already reads in the third pclk cycle
    // after the release
    @(negedge pclk);
    @(negedge pclk);
    apb_transfer(0, CONTROL, 0, rdata, slverr, waits, done);
    if (slverr !== 0 || waits != 0 || rdata !== 0)
      fail($sformatf("first APB read after APB reset: slverr %0b, %0d wait states, CONTROL %08h, expected 0",
                     slverr, waits, rdata));
    wait_cycles(200);
    check_all_counters();
    drain();
    check_all_counters();
  endtask

  task automatic run_apb();
    power_up();

    // Register access rules
    check_status(CORE_READY, 32'h1F);
    apb_read_check(CONTROL, 0, 32'hFFFF_FFFF, 0);
    write_control(32'hFFFF_FFFE);
    apb_read_check(CONTROL, CLEAR, 32'hFFFF_FFFF, 0);
    apb_read_check(CONTROL | 12'h3, CLEAR, 32'hFFFF_FFFF, 0);
    write_control(0);
    apb_read_check(CONTROL, 0, 32'hFFFF_FFFF, 0);
    apb_write_check(STATUS, 32'hFFFF_FFFF, 1);
    apb_write_check(BIST_RESULT, 32'hFF, 1);
    apb_write_check(STALL_COUNT, 32'h1234, 1);
    apb_write_check(CONFLICT0 + 12'h0C, 32'h1, 1);
    apb_write_check(12'h030, 32'h5, 1);
    apb_write_check(12'hFFC, 32'h5, 1);
    apb_read_check(12'h030, 0, 32'hFFFF_FFFF, 1);
    apb_read_check(12'h100, 0, 32'hFFFF_FFFF, 1);
    apb_read_check(12'hFFC, 0, 32'hFFFF_FFFF, 1);
    check_status(CORE_READY, 32'h1F);
    apb_read_check(CONTROL, 0, 32'hFFFF_FFFF, 0);
    begin
      bit [31:0] value;
      longint    done;
      core_register_read(BIST_RESULT, value, done);
      if (value !== 0)
        fail($sformatf("BIST_RESULT reads %08h before any run", value));
    end
    check_all_counters();

    // Counters under conflicts
    hot_bank      = 2;
    hot_span      = 32;
    valid_percent = 60;
    mode          = HOTBANK;
    wait_cycles(200);
    check_all_counters();
    mode          = RANDOM;
    valid_percent = 90;
    wait_cycles(100);
    check_counter(-1);
    check_counter(4);
    drain();
    check_all_counters();

    // CLEAR holds every counter at zero
    mode = HOTBANK;
    write_control(CLEAR);
    wait_cycles(CONTROL_LAG + COUNTER_WINDOW + 4);
    check_all_counters();
    apb_read_check(CONTROL, CLEAR, 32'hFFFF_FFFF, 0);
    write_control(0);
    wait_cycles(150);
    check_counter(-1);
    check_counter(hot_bank);
    drain();
    check_all_counters();
    check_status(CORE_READY, 32'h1F);

    // Every port on bank 0 until STALL_COUNT and CONFLICT0 carry into their
    // upper halves, then exact values. The counts start from a CLEAR on an
    // idle array, so that their first cycle is known.
    write_control(CLEAR);
    wait_cycles(CONTROL_LAG);
    write_control(0);
    wait_cycles(CONTROL_LAG);
    hot_bank      = 0;
    hot_span      = 64;
    valid_percent = 100;
    write_percent = 50;
    mode          = HOTBANK;
    while (stall_count_now() < CARRY_COUNT || conflict_count_now(0) < CARRY_COUNT)
      wait_cycles(100);
    check_all_counters();
    drain();
    check_idle_counters();
    $display("counts after the carry: STALL_COUNT %0d, CONFLICT0 %0d", stall_count_now(), conflict_count_now(0));
  endtask

  // BIST in mid-traffic, then every word reads zero
  task automatic run_bist();
    bit [31:0] value;
    longint    done;
    power_up();
    mode          = RANDOM;
    address_span  = WORDS;
    valid_percent = 90;
    write_percent = 60;
    wait_cycles(500);

    start_bist();
    wait_cycles(200);
    if (!bist_active)
      fail("no BIST run in progress 200 cycles after BIST_RUN rose");
    check_status(CORE_READY | BIST_BUSY | STALL_BIT, 32'h1F);

    // A second rising edge during the run is ignored, and an APB reset
    // leaves the run going.
    write_control(0);
    write_control(BIST_RUN);
    wait_cycles(300);
    set_apb_reset(1);
    repeat (6) @(negedge pclk);
    set_apb_reset(0);
    repeat (3) @(negedge pclk);
    while (bist_active)
      @(posedge clk);
    if (bist_runs != 1)
      fail("the BIST run did not complete");

    // Every word reads zero
    spread_step = 0;
    mode        = SWEEP_READ;
    wait_array_cycles(512);
    mode = RANDOM;
    wait_cycles(300);
    drain();
    check_status(CORE_READY | BIST_DONE, 32'h1F);
    core_register_read(BIST_RESULT, value, done);
    if (value !== 0)
      fail($sformatf("BIST_RESULT reads %08h, expected zero", value));
    apb_read_check(CONTROL, 0, 32'hFFFF_FFFF, 0);
    check_all_counters();

    // A core reset aborts a run, and BIST_RUN left high starts no new one.
    // The macros then hold what the aborted march left.
    mode = RANDOM;
    start_bist();
    wait_cycles(40);
    if (!bist_active)
      fail("no BIST run in progress 40 cycles after BIST_RUN rose");
    core_register_read(BIST_RESULT, value, done);
    if (value !== 0)
      fail($sformatf("BIST_RESULT reads %08h during a run, expected the last result, zero", value));
    wait_cycles(300);
    set_core_reset(1);
    wait_cycles(4);
    set_core_reset(0);
    wait_cycles(300);
    check_status(CORE_READY, 32'h1F & ~STALL_BIT);
    drain();
    check_status(CORE_READY, 32'h1F);
    write_control(0);
    if (bist_runs != 1)
      fail("the aborted BIST run was counted as complete");
    check_all_counters();

    // Every macro fails a run with capture pulses in its march, and the next
    // run keeps that result until it completes.
    bist_capture_window();
    wait_bist(2);
    check_status(CORE_READY | BIST_DONE | BIST_FAIL, 32'h1F);
    core_register_read(BIST_RESULT, value, done);
    if (value !== 32'hFF)
      fail($sformatf("BIST_RESULT reads %08h after a run with lost writes, expected 000000ff", value));

    // The window ran the counters on test_clk, whose cycles the bench does
    // not count, so they restart from a CLEAR.
    write_control(CLEAR);
    wait_cycles(CONTROL_LAG);
    write_control(0);
    start_bist();
    wait_cycles(200);
    check_status(CORE_READY | BIST_BUSY | BIST_DONE | BIST_FAIL | STALL_BIT, 32'h1F);
    core_register_read(BIST_RESULT, value, done);
    if (value !== 32'hFF)
      fail($sformatf("BIST_RESULT reads %08h during a run, expected the last result, 000000ff", value));
    wait_bist(3);
    check_bist_pass();
    write_control(0);

    // Every word reads zero again
    mode = RANDOM;
    wait_cycles(300);
    drain();
    check_all_counters();
  endtask

  // In capture every flop runs on test_clk and the macros' enables are held
  // low, so the march goes on but its accesses in the window are lost. The
  // window opens in the second element, whose lost writes of 1 the third
  // element reads as 0 on every macro. The clock muxes are switched only
  // while both clocks are low, so that no extra edge reaches a flop.
  task automatic bist_capture_window();
    start_bist();
    while (!bist_active)
      @(posedge clk);
    wait_cycles(WINDOW_START);
    @(negedge clk);
    while (pclk !== 1'b0)
      @(negedge clk);
    bist_window = 1;
    test_mode   = 1;
    repeat (WINDOW_PULSES) @(negedge test_clk);
    while (clk !== 1'b0 || pclk !== 1'b0)
      @(negedge test_clk);
    test_mode = 0;
  endtask

  task automatic start_bist();
    bist_armed       = 1;
    bist_armed_cycle = cycle + 2 * BIST_START_LAG;
    write_control(BIST_RUN);
    bist_armed_cycle = control_done;
  endtask

  task automatic wait_bist(int runs);
    while (bist_armed || bist_active)
      @(posedge clk);
    if (bist_runs != runs)
      fail($sformatf("%0d BIST runs completed, expected %0d", bist_runs, runs));
  endtask

  task automatic check_bist_pass();
    bit [31:0] value;
    longint    done;
    check_status(CORE_READY | BIST_DONE, 32'h1F);
    core_register_read(BIST_RESULT, value, done);
    if (value !== 0)
      fail($sformatf("BIST_RESULT reads %08h, expected zero", value));
  endtask

  // BIST takeover from an idle array and from full conflict queues
  task automatic run_takeover();
    bit [31:0] value;
    longint    done;
    power_up();

    // Nothing to drain: the run starts at once
    start_bist();
    wait_bist(1);
    check_bist_pass();
    write_control(0);

    // Every port on one bank of group 0 until its queues are full. The drain
    // then takes many stall cycles, and every read served in it must leave
    // the macro before the march takes it over.
    hot_bank      = 1;
    hot_span      = 32;
    valid_percent = 100;
    write_percent = 40;
    mode          = HOTBANK;
    wait_cycles(200);
    start_bist();
    wait_cycles(60);
    check_status(CORE_READY | BIST_BUSY | BIST_DONE | STALL_BIT, 32'h1F);
    core_register_read(BIST_RESULT, value, done);
    if (value !== 0)
      fail($sformatf("BIST_RESULT reads %08h during a run, expected the last result, zero", value));
    wait_bist(2);

    // The hot words read zero after the run
    wait_cycles(300);
    drain();
    check_bist_pass();
    write_control(0);
    check_all_counters();
  endtask

  // Scan shift with random patterns, then functional operation again
  bit scan_drive = 0;

  initial begin
    forever begin
      @(negedge test_clk);
      if (scan_drive)
        scan_in = 6'(random32());
      #1;
      if (test_mode && $isunknown({stall, scan_out, apb_ready}))
        fail("an output is unknown in test mode");
      if (!(test_mode && test_scan_en) && scan_out !== 6'b0)
        fail($sformatf("scan_out %b while not shifting", scan_out));
    end
  end

  // Both domains run on test_clk in capture, and CLEAR still holds every
  // counter at zero.
  task automatic capture_registers();
    bit [31:0] value;
    longint    done;
    apb_read_check(STATUS, CORE_READY, CORE_READY | BIST_BUSY | BIST_DONE | BIST_FAIL, 0);
    write_control(CLEAR);
    apb_read_check(CONTROL, CLEAR, 32'hFFFF_FFFF, 0);
    repeat (CONTROL_LAG) @(negedge test_clk);
    for (int which = -1; which < BANKS; which++) begin
      core_register_read((which < 0) ? STALL_COUNT : CONFLICT0 + 12'(4 * which), value, done);
      if (value !== 0)
        fail($sformatf("counter %0d reads %0d in capture while CLEAR is set", which, value));
    end
    core_register_read(BIST_RESULT, value, done);
    if (value !== 0)
      fail($sformatf("BIST_RESULT reads %08h in capture, expected zero", value));
    write_control(0);
    apb_read_check(CONTROL, 0, 32'hFFFF_FFFF, 0);
  endtask

  task automatic run_shift();
    power_up();
    mode          = RANDOM;
    address_span  = 256;
    valid_percent = 80;
    wait_cycles(300);
    drain();

    // Capture from a known state: APB transfers on test_clk
    @(negedge test_clk);
    test_mode = 1;
    repeat (4) @(negedge test_clk);
    capture_registers();

    // Shift
    test_scan_en = 1;
    scan_drive   = 1;
    $display("FIGURE shift_start_ns %0.0f", $realtime);
    repeat (4 + 4 * 500) @(negedge test_clk);
    $display("FIGURE shift_end_ns %0.0f", $realtime);
    scan_drive = 0;

    // Capture, then leave test mode under reset
    test_scan_en = 0;
    repeat (8) @(negedge test_clk);
    set_core_reset(1);
    @(negedge pclk);
    presetn = 0;
    repeat (4) @(negedge test_clk);
    test_mode = 0;
    scan_in   = 0;
    wait_cycles(6);
    presetn = 1;
    set_core_reset(0);
    repeat (4) @(posedge pclk);

    // Functional again
    check_status(CORE_READY, 32'h1F);
    apb_read_check(CONTROL, 0, 32'hFFFF_FFFF, 0);
    mode         = PREFILL;
    spread_step  = 0;
    wait_array_cycles(64);
    mode         = SPREAD;
    address_span = 512;
    wait_cycles(200);
    mode         = RANDOM;
    wait_cycles(300);
    drain();
    check_all_counters();
  endtask

  // Ordering cases and single-cycle conflicts
  function automatic Beat one_request(int port, bit write, int addr, bit [31:0] data);
    Beat beat = new();
    beat.valid[port] = 1;
    beat.write[port] = write;
    beat.addr[port]  = 12'(addr);
    beat.wdata[port] = data;
    return beat;
  endfunction

  function automatic void add_request(Beat beat, int port, bit write, int addr, bit [31:0] data);
    beat.valid[port] = 1;
    beat.write[port] = write;
    beat.addr[port]  = 12'(addr);
    beat.wdata[port] = data;
  endfunction

  task automatic run_script();
    while (script.size() != 0)
      @(posedge clk);
    drain();
  endtask

  task automatic idle_beats(int count);
    Beat beat;
    repeat (count) begin
      beat = new();
      script.push_back(beat);
    end
  endtask

  // Words 200 onwards of every bank get distinct contents
  task automatic prewrite(int count);
    Beat beat;
    for (int w = 0; w < count; w++) begin
      beat = new();
      for (int p = 0; p < PORTS; p++)
        add_request(beat, p, 1, address(p, 200 + w), random32());
      script.push_back(beat);
    end
    run_script();
  endtask

  // A script pushed between these two starts in array cycle 0 after a core
  // reset, with every round-robin pointer at its reset value.
  task automatic begin_from_reset();
    set_core_reset(1);
  endtask

  task automatic end_from_reset();
    set_core_reset(0);
    run_script();
  endtask

  // Counterexamples of the protocol models and the design review's cases
  task automatic protocol_cases();
    Beat beat;
    int  bank;

    prewrite(16);

    // Reorder entry reused across an overflow stall (R1, cycle model)
    begin_from_reset();
    script.push_back(one_request(0, 0, address(0, 200), 0));
    idle_beats(7);
    script.push_back(one_request(0, 0, address(0, 201), 0));
    idle_beats(1);
    for (int step = 0; step < 3; step++) begin
      beat = one_request(0, 0, address(0, 202 + 2 * step), 0);
      add_request(beat, 1, 0, address(0, 203 + 2 * step), 0);
      script.push_back(beat);
    end
    script.push_back(one_request(0, 0, address(0, 208), 0));
    end_from_reset();

    // Overflow check one request short (R2, cycle model)
    begin_from_reset();
    script.push_back(one_request(0, 0, address(0, 200), 0));
    beat = one_request(0, 0, address(1, 200), 0);
    add_request(beat, 1, 0, address(1, 201), 0);
    script.push_back(beat);
    beat = one_request(0, 1, address(1, 220), random32());
    add_request(beat, 1, 0, address(1, 202), 0);
    script.push_back(beat);
    script.push_back(one_request(1, 0, address(1, 203), 0));
    beat = one_request(0, 0, address(0, 201), 0);
    add_request(beat, 1, 0, address(0, 202), 0);
    script.push_back(beat);
    beat = one_request(0, 0, address(0, 203), 0);
    add_request(beat, 1, 0, address(1, 204), 0);
    script.push_back(beat);
    beat = one_request(0, 0, address(1, 205), 0);
    add_request(beat, 1, 0, address(1, 206), 0);
    script.push_back(beat);
    for (int step = 0; step < 3; step++)
      script.push_back(one_request(1, 0, address(1, 207 + step), 0));
    end_from_reset();

    // Reply to a reorder entry still owned (message model)
    begin_from_reset();
    script.push_back(one_request(1, 0, address(0, 210), 0));
    beat = one_request(0, 0, address(0, 211), 0);
    add_request(beat, 1, 0, address(0, 212), 0);
    script.push_back(beat);
    script.push_back(one_request(1, 0, address(1, 210), 0));
    end_from_reset();

    // Port 0 reads every cycle while seven ports read bank 5 twice (R1)
    begin_from_reset();
    for (int step = 0; step < 40; step++) begin
      bank = step % (BANKS - 1);
      bank = (bank >= 5) ? bank + 1 : bank;
      beat = one_request(0, 0, address(bank, 200 + step % 16), 0);
      if (step == 10 || step == 11)
        for (int p = 1; p < PORTS; p++)
          add_request(beat, p, 0, address(5, 200 + p + 8 * (step - 10)), 0);
      script.push_back(beat);
    end
    end_from_reset();

    // Eight ports read bank 0 every cycle, port 7 last in the round robin (R2)
    begin_from_reset();
    for (int step = 0; step < 40; step++) begin
      beat = new();
      for (int p = 0; p < PORTS; p++)
        add_request(beat, p, 0, address(0, 200 + (p + step) % 16), 0);
      script.push_back(beat);
    end
    end_from_reset();
  endtask

  task automatic run_directed();
    Beat    beat;
    longint first_stall;
    int     a = address(1, 40);
    int     c = address(3, 77);

    power_up();
    protocol_cases();

    // Same cycle, one address: read and write, then two writes
    script.push_back(one_request(0, 1, a, 32'h1111_0000));
    beat = new();
    script.push_back(beat);
    beat = one_request(1, 0, a, 0);
    add_request(beat, 2, 1, a, 32'h2222_0000);
    script.push_back(beat);
    script.push_back(one_request(3, 0, a, 0));
    script.push_back(one_request(4, 1, a, 32'h4444_0000));
    script.push_back(one_request(4, 0, a, 0));
    script.push_back(one_request(6, 0, a, 0));
    script.push_back(one_request(7, 1, a, 32'h7777_0000));
    beat = one_request(0, 1, a, 32'hAAAA_0000);
    add_request(beat, 1, 1, a, 32'hBBBB_0000);
    script.push_back(beat);
    script.push_back(one_request(2, 0, a, 0));
    run_script();

    // Eight ports on one bank in one array cycle: two deadline stalls
    first_stall = stall_total;
    beat = new();
    for (int p = 0; p < PORTS; p++)
      add_request(beat, p, p % 2, address(4, p), random32());
    script.push_back(beat);
    run_script();
    if (stall_total - first_stall != 2)
      fail($sformatf("eight requests to one bank in one cycle gave %0d stall cycles, expected 2",
                     stall_total - first_stall));

    // Write then read under contention: the write of a port that the round
    // robin serves last is still seen by the next cycle's read.
    for (int round = 0; round < 8; round++) begin
      beat = new();
      for (int p = 0; p < PORTS; p++)
        add_request(beat, p, 1, (p == round) ? c : address(3, 100 + p), random32());
      script.push_back(beat);
      beat = one_request((round + 1) % PORTS, 0, c, 0);
      add_request(beat, round, 0, c, 0);
      script.push_back(beat);
      script.push_back(one_request(round, 0, c, 0));
    end
    run_script();

    // Reads of one port to two banks: one read per port per cycle
    for (int round = 0; round < 4; round++) begin
      beat = new();
      for (int p = 1; p < PORTS; p++)
        add_request(beat, p, 0, address(2, p), 0);
      add_request(beat, 0, 0, address(2, 20), 0);
      script.push_back(beat);
      beat = one_request(0, 0, address(6, round), 0);
      script.push_back(beat);
      beat = one_request(0, 1, address(7, round), random32());
      add_request(beat, 1, 0, address(2, 21), 0);
      script.push_back(beat);
      script.push_back(one_request(0, 0, address(5, round), 0));
    end
    run_script();

    // Requests around overflow stalls, every port on two banks
    for (int step = 0; step < 60; step++) begin
      beat = new();
      for (int p = 0; p < PORTS; p++)
        add_request(beat, p, chance(50), address((p < 4) ? 1 : 5, below(8)), random32());
      script.push_back(beat);
    end
    run_script();
  endtask

  // Randomly changing mixes of traffic
  task automatic run_random();
    power_up();
    mode = PREFILL;
    wait_array_cycles(512);
    for (int phase = 0; phase < 12; phase++) begin
      valid_percent = 30 + below(71);
      write_percent = below(101);
      hot_bank      = below(BANKS);
      hot_span      = 4 + below(60);
      address_span  = 64 << below(7);
      burst_period  = 5 + below(40);
      burst_length  = 1 + below(3);
      case (below(4))
        0:       mode = RANDOM;
        1:       mode = HOTBANK;
        2:       mode = LONGSTALL;
        default: mode = SPREAD;
      endcase
      wait_cycles(150 + below(150));
      if (below(3) == 0) begin
        mode = IDLE;
        wait_cycles(below(20));
      end
    end
    drain();
    check_all_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Watchdog, in core cycles so that it follows the clock period
  initial begin
    string test = "workload";
    int    limit;
    real   period = 8.695;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period));
    case (test)
      "spread":    limit = 4000;
      "workload":  limit = 8000;
      "hotbank":   limit = 5000;
      "longstall": limit = 5000;
      "resets":    limit = 6000;
      "apb":       limit = 90000;
      "bist":      limit = 30000;
      "takeover":  limit = 16000;
      "shift":     limit = 8000;
      "directed":  limit = 4000;
      "random":    limit = 8000;
      default:     limit = 20000;
    endcase
    #(limit * period);
    fail($sformatf("watchdog: run %s still going after %0d core cycles", test, limit));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string test = "workload";
    void'($value$plusargs("test=%s", test));
    case (test)
      "spread":    run_spread();
      "workload":  run_workload();
      "hotbank":   run_hotbank();
      "longstall": run_longstall();
      "resets":    run_resets();
      "apb":       run_apb();
      "bist":      run_bist();
      "takeover":  run_takeover();
      "shift":     run_shift();
      "directed":  run_directed();
      "random":    run_random();
      default:     fail($sformatf("unknown test %s", test));
    endcase
    $display("core cycles %0d, array cycles %0d, requests %0d, stall cycles %0d (overflow %0d, deadline %0d), BIST runs %0d",
             cycle, array_total, accepted_total, stall_total, model.overflow_stalls, model.deadline_stalls, bist_runs);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
