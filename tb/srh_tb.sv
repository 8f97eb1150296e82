// Portlaw-SRH top-level testbench
`timescale 1ns/1ps

module srh_tb;
  import srh_model_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_RANDOM = 2;
  localparam int ALL_PIPES = 8;
  localparam int MAX_ERRORS = 25;

  // Label pools shared by the generated tables
  localparam bit [11:0] BASE_A = 12'hA5C;
  localparam bit [11:0] BASE_B = 12'h3E1;
  localparam int LIST_POOL = 16;
  localparam int NESTED_POOL = 12;
  localparam int POLICY_POOL = 16;

  // Ports
  logic          clk_core = 1'b0;
  logic          clk_reg = 1'b0;
  logic          rst_core_n = 1'b1;
  logic          rst_reg_n = 1'b1;
  logic          scan_en = 1'b0;
  logic [69:0]   scan_in = '0;
  wire  [69:0]   scan_out;
  logic [7:0]    desc_valid = '0;
  logic [767:0]  desc_data = '0;
  wire  [7:0]    stack_valid;
  wire  [191:0]  stack_tag;
  wire  [15:0]   stack_status;
  wire  [31:0]   stack_count;
  wire  [1919:0] stack_labels;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [23:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  srh_top dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .stack_valid  (stack_valid),
    .stack_tag    (stack_tag),
    .stack_status (stack_status),
    .stack_count  (stack_count),
    .stack_labels (stack_labels),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 1.0;
  real    reg_period = 10.0;
  real    reg_phase = 3.7;
  real    watchdog_ns = 400000.0;
  bit     core_running = 1'b1;
  bit     reg_running = 1'b1;
  bit     armed = 1'b0;
  bit     verbose = 1'b0;
  bit     started = 1'b0;
  bit     finished = 1'b0;
  int     req_hold = 0;
  bit     hold_across_reset = 1'b0;
  real    reg_fall_time = -1.0;

  // Counters
  int     errors = 0;
  int     checked = 0;
  int     two_way = 0;
  int     unchecked = 0;
  int     reg_ops = 0;
  int     phases = 0;
  longint core_edge = 0;
  longint reg_edge = 0;
  longint core_e1 = -1;
  longint reg_g1 = -1;
  longint reg_f1 = -1;
  bit     core_wait_e1 = 1'b0;
  bit     reg_wait_g1 = 1'b0;
  bit     reg_wait_f1 = 1'b0;
  int     core_reset_count = 0;
  int     reg_reset_count = 0;
  bit     prev_reg_ack = 1'b0;
  bit     req_sampled = 1'b0;

  // Random streams: 0 to 7 traffic, 8 register operations, 9 tables
  bit [31:0] rng [10];

  function automatic bit [31:0] random_word(int stream);
    bit [31:0] x;
    x = rng[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_word(stream) % limit);
  endfunction

  // Reference model and scoreboard
  typedef struct {
    descriptor_t desc;
    longint      sample_edge;
    result_t     expect_old;
    result_t     expect_new;
    bit          known_old;
    bit          known_new;
    int          op_id;
    bit          after_final;
  } entry_t;

  typedef struct {
    bit          valid;
    bit          cut;
    descriptor_t desc;
  } slot_t;

  typedef struct {
    bit [31:0] color;
    bit [23:0] endpoint;
  } flow_t;

  srh_model      mdl;
  srh_pipe_model pend_model [PIPES];
  int            pend_id [PIPES];
  bit            pend_aborted [PIPES];
  bit            pend_final [PIPES];
  bit [19:0]     pend_offset [PIPES];
  bit [31:0]     pend_data [PIPES];
  int            new_seen [PIPES];
  longint        cut_edge [PIPES];
  int            cut_id [PIPES];
  int            op_counter = 0;

  entry_t        sb_queue [PIPES][$];
  slot_t         script [PIPES][$];
  flow_t         pool [PIPES][$];
  int            mode [PIPES];
  int            load [PIPES];
  int            tag_count [PIPES];
  longint        first_edge [PIPES];
  int            first_status [PIPES];

  // Workload window
  bit     window_open = 1'b0;
  int     window_results = 0;
  int     window_cycles = 0;
  longint latency_min = 1000;
  longint latency_max = 0;

  // Report helpers
  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors == MAX_ERRORS)
      finish_run("too many errors");
  endfunction

  function automatic void phase(string text);
    phases++;
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void finish_run(string note);
    $display("SUMMARY test=%s seed=%0d results=%0d two_way=%0d unchecked=%0d register_ops=%0d errors=%0d time_ns=%0.1f %s",
             test_name, seed, checked, two_way, unchecked, reg_ops, errors, $realtime, note);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      if (core_running)
        clk_core = ~clk_core;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      if (reg_running) begin
        if (clk_reg)
          reg_fall_time = $realtime;
        clk_reg = ~clk_reg;
      end
    end
  endtask

  // Edge counts and the first edges after each reset
  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (core_wait_e1 && rst_core_n === 1'b1) begin
      core_e1 = core_edge;
      core_wait_e1 = 1'b0;
    end
  end

  always @(posedge clk_reg) begin
    reg_edge = reg_edge + 1;
    req_sampled = (reg_req === 1'b1);
    if (reg_wait_f1 && rst_reg_n === 1'b1) begin
      reg_f1 = reg_edge;
      reg_wait_f1 = 1'b0;
    end
    if (reg_wait_g1 && rst_core_n === 1'b1) begin
      reg_g1 = reg_edge;
      reg_wait_g1 = 1'b0;
    end
  end

  // Outputs must fall at once when their reset is asserted
  always @(negedge rst_core_n) begin
    #0.001;
    if (armed && stack_valid !== 8'h00)
      fail($sformatf("stack_valid=%b just after rst_core_n fell", stack_valid));
  end

  always @(negedge rst_reg_n) begin
    #0.001;
    if (armed && reg_ack !== 1'b0)
      fail($sformatf("reg_ack=%b just after rst_reg_n fell", reg_ack));
  end

  // Register port monitor
  always @(negedge clk_reg) begin
    if (armed) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (rst_reg_n === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack high while rst_reg_n is low");
      if (reg_ack === 1'b1 && !prev_reg_ack) begin
        if (!req_sampled)
          fail("reg_ack rose without a request");
        if (reg_g1 >= 0 && reg_edge < reg_g1 + 2)
          fail($sformatf("reg_ack rose at clk_reg edge G%0d, before G3", reg_edge - reg_g1 + 1));
        if (reg_f1 >= 0 && reg_edge < reg_f1 + 2)
          fail($sformatf("reg_ack rose at clk_reg edge F%0d, before F3", reg_edge - reg_f1 + 1));
      end
    end
    prev_reg_ack = (reg_ack === 1'b1);
  end

  // Scoreboard: pending register operations
  function automatic void begin_op(int p, bit [19:0] offset, bit [31:0] data);
    if (pend_model[p] != null)
      forget_op(p);
    op_counter++;
    pend_model[p] = mdl.pipe[p].copy();
    pend_model[p].write(offset, data);
    pend_id[p] = op_counter;
    pend_aborted[p] = 1'b0;
    pend_final[p] = 1'b0;
    pend_offset[p] = offset;
    pend_data[p] = data;
  endfunction

  function automatic void complete_op(int p);
    if (pend_model[p] != null)
      mdl.pipe[p] = pend_model[p];
    pend_model[p] = null;
  endfunction

  function automatic void discard_op(int p);
    pend_model[p] = null;
  endfunction

  function automatic void forget_op(int p);
    if (pend_model[p] != null)
      mdl.pipe[p].forget(pend_offset[p], pend_data[p]);
    pend_model[p] = null;
  endfunction

  // An aborted operation has landed or been cancelled once the pipes have drained
  function automatic void settle_ops();
    for (int p = 0; p < PIPES; p++)
      if (pend_model[p] != null && pend_aborted[p])
        pend_final[p] = 1'b1;
  endfunction

  function automatic bit has_pending(int p);
    return pend_model[p] != null;
  endfunction

  // Scoreboard: expected results
  function automatic void enqueue(int p, descriptor_t d, longint sample_edge);
    entry_t e;
    e.desc = d;
    e.sample_edge = sample_edge;
    e.expect_old = mdl.pipe[p].evaluate(d, e.known_old);
    e.op_id = -1;
    e.known_new = 1'b0;
    e.expect_new = '0;
    e.after_final = 1'b0;
    if (pend_model[p] != null) begin
      e.expect_new = pend_model[p].evaluate(d, e.known_new);
      e.op_id = pend_id[p];
      e.after_final = pend_final[p];
    end
    sb_queue[p].push_back(e);
  endfunction

  function automatic void flush_queues();
    for (int p = 0; p < PIPES; p++)
      sb_queue[p].delete();
  endfunction

  function automatic int queued();
    int total;
    total = 0;
    for (int p = 0; p < PIPES; p++)
      total += sb_queue[p].size();
    return total;
  endfunction

  function automatic bit all_known(entry_t e);
    return e.known_old && (e.op_id < 0 || e.known_new);
  endfunction

  function automatic void check_result(int p, entry_t e, result_t got, logic [271:0] raw);
    bit match_old;
    bit match_new;
    string where;

    where = $sformatf("pipe %0d edge %0d %s", p, e.sample_edge, descriptor_text(e.desc));

    // A descriptor that may have read an unwritten row is checked for its tag alone
    if (!all_known(e)) begin
      unchecked++;
      if (got.tag != e.desc.tag)
        fail($sformatf("%s: tag %06h returned", where, got.tag));
      return;
    end
    if ($isunknown(raw)) begin
      fail($sformatf("%s: result has unknown bits: %h", where, raw));
      return;
    end
    checked++;
    match_old = got == e.expect_old;
    match_new = e.op_id >= 0 && got == e.expect_new;
    if (e.op_id < 0) begin
      if (!match_old)
        fail($sformatf("%s\n    got    %s\n    expect %s", where, result_text(got), result_text(e.expect_old)));
      return;
    end
    if (!match_old && !match_new) begin
      fail($sformatf("%s, matches neither side of operation %0d\n    got    %s\n    old    %s\n    new    %s",
                     where, e.op_id, result_text(got), result_text(e.expect_old), result_text(e.expect_new)));
      return;
    end
    if (match_old != match_new) begin
      two_way++;
      if (verbose)
        $display("  pipe %0d edge %0d saw the %s side of operation %0d", p, e.sample_edge, match_new ? "new" : "old",
                 e.op_id);
    end
    if (cut_id[p] == e.op_id && cut_edge[p] > 0 && match_old != match_new) begin
      if (e.sample_edge < cut_edge[p] && !match_old)
        fail($sformatf("%s is ahead of operation %0d (idle slot at edge %0d) but saw the new value\n    got %s",
                       where, e.op_id, cut_edge[p], result_text(got)));
      if (e.sample_edge > cut_edge[p] && !match_new)
        fail($sformatf("%s is behind operation %0d (idle slot at edge %0d) but saw the old value\n    got %s",
                       where, e.op_id, cut_edge[p], result_text(got)));
    end
    if (match_new && !match_old) begin
      new_seen[p] = e.op_id;
      if (e.after_final && pend_model[p] != null && pend_id[p] == e.op_id)
        complete_op(p);
    end else if (match_old && !match_new) begin
      if (new_seen[p] == e.op_id)
        fail($sformatf("%s saw the old value after an earlier descriptor saw operation %0d", where, e.op_id));
      if (e.after_final && pend_model[p] != null && pend_id[p] == e.op_id)
        discard_op(p);
    end
  endfunction

  function automatic void check_outputs();
    entry_t e;
    result_t got;
    logic [271:0] raw;
    logic valid;

    for (int p = 0; p < PIPES; p++) begin
      valid = stack_valid[p];
      if (armed && valid !== 1'b0 && valid !== 1'b1)
        fail($sformatf("stack_valid[%0d] is unknown", p));
      if (valid !== 1'b1) begin
        if (sb_queue[p].size() > 0 && core_edge >= sb_queue[p][0].sample_edge + LATENCY) begin
          e = sb_queue[p].pop_front();
          fail($sformatf("pipe %0d: no result for the descriptor of edge %0d (tag %06h)", p, e.sample_edge, e.desc.tag));
        end
        continue;
      end
      if (!armed)
        continue;
      if (rst_core_n !== 1'b1)
        fail($sformatf("stack_valid[%0d] high while rst_core_n is low", p));
      raw = {stack_tag[24*p +: 24], stack_status[2*p +: 2], stack_count[4*p +: 4], stack_labels[240*p +: 240]};
      got = result_t'(raw);
      if (sb_queue[p].size() == 0) begin
        fail($sformatf("pipe %0d: unexpected result %s", p, result_text(got)));
        continue;
      end
      e = sb_queue[p].pop_front();
      if ($isunknown(stack_tag[24*p +: 24]) || (all_known(e) &&
          ($isunknown(stack_status[2*p +: 2]) || $isunknown(stack_count[4*p +: 4]))))
        fail($sformatf("pipe %0d: status, count or tag unknown while stack_valid is 1", p));
      if (core_edge + 1 - e.sample_edge != LATENCY)
        fail($sformatf("pipe %0d: latency %0d cycles", p, core_edge + 1 - e.sample_edge));
      if (core_edge + 1 - e.sample_edge < latency_min)
        latency_min = core_edge + 1 - e.sample_edge;
      if (core_edge + 1 - e.sample_edge > latency_max)
        latency_max = core_edge + 1 - e.sample_edge;
      if (window_open)
        window_results++;
      if (first_edge[p] < 0) begin
        first_edge[p] = e.sample_edge;
        first_status[p] = got.status;
      end
      check_result(p, e, got, raw);
    end
  endfunction

  // Traffic
  function automatic descriptor_t pool_descriptor(int p);
    descriptor_t d;
    bit known;
    result_t r;
    flow_t f;

    d = descriptor_t'({random_word(p), random_word(p), random_word(p)});
    if (pool[p].size() == 0)
      return d;
    for (int attempt = 0; attempt < 20; attempt++) begin
      f = pool[p][random_below(p, pool[p].size())];
      d.color = f.color;
      d.endpoint = f.endpoint;
      d.flow_hash = 16'(random_word(p));
      r = mdl.pipe[p].evaluate(d, known);
      if (known)
        return d;
    end
    return d;
  endfunction

  function automatic bit accepting();
    return rst_core_n === 1'b1 && core_e1 >= 0 && core_edge + 1 >= core_e1 + 5;
  endfunction

  function automatic void drive_inputs();
    slot_t s;
    bit valid;
    descriptor_t d;

    for (int p = 0; p < PIPES; p++) begin
      valid = 1'b0;
      d = descriptor_t'({random_word(p), random_word(p), random_word(p)});
      if (script[p].size() > 0) begin
        s = script[p].pop_front();
        valid = s.valid;
        if (valid)
          d = s.desc;
        else if (s.cut) begin
          cut_edge[p] = core_edge + 1;
          cut_id[p] = pend_id[p];
        end
      end else if (mode[p] == MODE_FULL) begin
        valid = 1'b1;
        d = pool_descriptor(p);
      end else if (mode[p] == MODE_RANDOM && random_below(p, 100) < load[p]) begin
        valid = 1'b1;
        d = pool_descriptor(p);
      end
      if (valid) begin
        tag_count[p]++;
        d.tag = {3'(p), 21'(tag_count[p])};
      end
      desc_valid[p] = valid;
      desc_data[96*p +: 96] = d;
      if (valid && accepting())
        enqueue(p, d, core_edge + 1);
    end
    if (window_open)
      window_cycles++;
  endfunction

  always @(negedge clk_core) begin
    check_outputs();
    drive_inputs();
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(negedge clk_reg);
  endtask

  task automatic set_modes(int new_mode, int new_load);
    for (int p = 0; p < PIPES; p++) begin
      mode[p] = new_mode;
      load[p] = new_load;
    end
  endtask

  // Wait until every expected result has left
  task automatic drain();
    int guard;
    guard = 0;
    while (draining() && guard < 4000) begin
      @(negedge clk_core);
      guard++;
    end
    if (guard >= 4000)
      fail($sformatf("results still outstanding after draining (%0d)", queued()));
    core_cycles(4);
  endtask

  function automatic bit draining();
    for (int p = 0; p < PIPES; p++)
      if (script[p].size() > 0 || (mode[p] == MODE_IDLE && sb_queue[p].size() > 0))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void clear_first();
    for (int p = 0; p < PIPES; p++) begin
      first_edge[p] = -1;
      first_status[p] = -1;
    end
  endfunction

  // Resets
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_count++;
    flush_queues();
    for (int p = 0; p < PIPES; p++)
      if (pend_model[p] != null) begin
        if (pend_offset[p] == OFFSET_CONTROL || pend_offset[p] == OFFSET_BSID)
          discard_op(p);
        else
          forget_op(p);
      end
    mdl.core_reset();
    if (rst_reg_n === 1'b1)
      mdl.note_core_reset();
    else
      mdl.status_known = 1'b0;
    core_wait_e1 = 1'b0;
    core_e1 = -1;
    reg_wait_g1 = 1'b0;
    reg_g1 = -1;
    clear_first();
  endtask

  task automatic release_core_reset();
    if (rst_reg_n !== 1'b1)
      mdl.status_known = 1'b0;
    rst_core_n = 1'b1;
    core_wait_e1 = 1'b1;
    reg_wait_g1 = 1'b1;
  endtask

  task automatic assert_reg_reset();
    rst_reg_n = 1'b0;
    reg_reset_count++;
    for (int p = 0; p < PIPES; p++)
      if (pend_model[p] != null)
        pend_aborted[p] = 1'b1;
    mdl.reg_reset();
    if (rst_core_n !== 1'b1)
      mdl.status_known = 1'b0;
    reg_wait_f1 = 1'b0;
    reg_f1 = -1;
  endtask

  task automatic release_reg_reset();
    if (rst_core_n !== 1'b1)
      mdl.status_known = 1'b0;
    rst_reg_n = 1'b1;
    reg_wait_f1 = 1'b1;
  endtask

  // Register port: one four-phase transfer, started at a clk_reg falling edge
  task automatic reg_transfer(input bit write, input bit [23:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit acked);
    longint start;
    int resets;
    bit [31:0] held;
    bit in_core_reset;

    acked = 1'b0;
    rdata = '0;
    if (clk_reg !== 1'b0 || $realtime != reg_fall_time)
      @(negedge clk_reg);
    resets = reg_reset_count;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    start = reg_edge;
    in_core_reset = rst_core_n !== 1'b1 || core_wait_e1;
    forever begin
      @(negedge clk_reg or negedge rst_reg_n);

      // Keep a request that is still waiting for its acknowledge through the reset, if asked to
      if (hold_across_reset && (reg_reset_count != resets || rst_reg_n !== 1'b1)) begin
        resets = reg_reset_count;
        start = reg_edge;
        continue;
      end
      if (reg_reset_count != resets || rst_reg_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (reg_edge - start > 3000) begin
        fail($sformatf("no acknowledge for %s of %06h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    if (in_core_reset && (reg_g1 < 0 || reg_edge < reg_g1 + 2))
      fail($sformatf("request %06h raised during rst_core_n acknowledged before G3", addr));
    rdata = reg_rdata;
    held = reg_rdata;
    acked = 1'b1;

    // Hold the request a while, as slow software would
    for (int k = 0; k < req_hold; k++) begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (reg_reset_count != resets || rst_reg_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;
    forever begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (reg_reset_count != resets || rst_reg_n !== 1'b1)
        return;
      if (reg_ack === 1'b0)
        break;
      if (reg_rdata !== held)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_edge - start > 3000) begin
        fail($sformatf("reg_ack stays high after %06h", addr));
        return;
      end
    end
    @(negedge clk_reg);
  endtask

  function automatic bit [23:0] pipe_addr(int target, bit [19:0] offset);
    if (target == ALL_PIPES)
      return {TARGET_ALL, offset};
    return {4'(target + 1), offset};
  endfunction

  // Register port server: the only caller of the transfer, so that the simulator keeps one copy of it
  typedef struct {
    bit        write;
    bit [23:0] addr;
    bit [31:0] wdata;
    int        ticket;
  } reg_request_t;

  reg_request_t reg_requests [$];
  bit [31:0]    reg_results [int];
  bit           reg_acks [int];
  int           reg_issued = 0;
  int           reg_served = 0;

  task automatic reg_op(input bit write, input bit [23:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit acked);
    int ticket;
    reg_issued++;
    ticket = reg_issued;
    reg_requests.push_back('{write: write, addr: addr, wdata: wdata, ticket: ticket});
    wait (reg_served >= ticket);
    rdata = reg_results[ticket];
    acked = reg_acks[ticket];
    reg_results.delete(ticket);
    reg_acks.delete(ticket);
  endtask

  task automatic register_server();
    reg_request_t request;
    bit [31:0] rdata;
    bit acked;
    forever begin
      wait (reg_requests.size() > 0);
      request = reg_requests.pop_front();
      serve_reg_op(request.write, request.addr, request.wdata, rdata, acked);
      reg_results[request.ticket] = rdata;
      reg_acks[request.ticket] = acked;
      reg_served = request.ticket;
    end
  endtask

  // Register operation checked against the model
  task automatic serve_reg_op(input bit write, input bit [23:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit acked);
    bit [3:0] target;
    bit [19:0] offset;
    int core_resets;
    int p;
    bit [31:0] expect_old;
    bit [31:0] expect_new;
    bit known_old;
    bit known_new;
    bit two;
    bit match_old;
    bit match_new;

    target = addr[23:20];
    offset = addr[19:0];
    core_resets = core_reset_count;
    p = int'(target) - 1;
    expect_old = '0;
    expect_new = '0;
    known_old = 1'b1;
    known_new = 1'b0;
    two = 1'b0;
    if (!write) begin
      if (target == TARGET_SPINE)
        expect_old = mdl.spine_read(offset, known_old);
      else if (target <= 4'd8) begin
        expect_old = mdl.pipe[p].read(offset, known_old);
        if (pend_model[p] != null) begin
          expect_new = pend_model[p].read(offset, known_new);
          two = 1'b1;
        end
      end
    end else if (target != TARGET_SPINE) begin
      if (target <= 4'd8)
        begin_op(p, offset, wdata);
      else if (target == TARGET_ALL)
        for (int q = 0; q < PIPES; q++)
          begin_op(q, offset, wdata);
    end
    reg_ops++;
    reg_transfer(write, addr, wdata, rdata, acked);
    if (!acked)
      return;

    // Withdrawn by a core reset, or completed before it
    if (core_reset_count != core_resets) begin
      if (write && rdata !== 0)
        fail($sformatf("write %06h acknowledged across a core reset with data %08h", addr, rdata));
      if (!write && rdata !== 0 && !(known_old && rdata === expect_old))
        fail($sformatf("read %06h acknowledged across a core reset with data %08h", addr, rdata));
      return;
    end

    if (write) begin
      if (rdata !== 0)
        fail($sformatf("write %06h acknowledged with data %08h", addr, rdata));
      if (target == TARGET_SPINE)
        mdl.spine_write(offset, wdata);
      else if (target <= 4'd8)
        complete_op(p);
      else if (target == TARGET_ALL)
        for (int q = 0; q < PIPES; q++)
          complete_op(q);
      return;
    end

    if (two) begin
      match_old = known_old && rdata === expect_old;
      match_new = known_new && rdata === expect_new;
      if ((known_old || known_new) && !match_old && !match_new)
        fail($sformatf("read %06h returned %08h, expected %08h or %08h", addr, rdata, expect_old, expect_new));
      if (match_new && !match_old)
        complete_op(p);
      else if (match_old && !match_new)
        discard_op(p);
    end else if (known_old && rdata !== expect_old)
      fail($sformatf("read %06h returned %08h, expected %08h", addr, rdata, expect_old));
  endtask

  task automatic reg_write_op(bit [23:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit acked;
    reg_op(1'b1, addr, data, rdata, acked);
  endtask

  task automatic reg_read_op(bit [23:0] addr);
    bit [31:0] rdata;
    bit acked;
    reg_op(1'b0, addr, 32'd0, rdata, acked);
  endtask

  task automatic read_all_bsid();
    for (int p = 0; p < PIPES; p++)
      reg_read_op(pipe_addr(p, OFFSET_BSID));
  endtask

  // Table writer: one process performs every staging and commit sequence
  typedef struct {
    int         target;
    bit [2:0]   table_code;
    bit [7:0]   row;
    bit [255:0] data;
    int         ticket;
  } row_request_t;

  row_request_t row_requests [$];
  int           row_issued = 0;
  int           row_served = 0;

  task automatic write_row(int target, bit [2:0] table_code, bit [7:0] row, bit [255:0] data);
    int ticket;
    row_issued++;
    ticket = row_issued;
    row_requests.push_back('{target: target, table_code: table_code, row: row, data: data, ticket: ticket});
    wait (row_served >= ticket);
  endtask

  task automatic row_server();
    row_request_t request;
    forever begin
      wait (row_requests.size() > 0);
      request = row_requests.pop_front();
      serve_row(request.target, request.table_code, request.row, request.data);
      row_served = request.ticket;
    end
  endtask

  // Staging and commit of one table row
  task automatic serve_row(int target, bit [2:0] table_code, bit [7:0] row, bit [255:0] data);
    int words;
    bit same;
    bit known;
    bit [31:0] current;

    case (table_code)
      TABLE_KEY0, TABLE_KEY1: words = 2;
      TABLE_LIST: words = 8;
      default: words = 4;
    endcase
    for (int k = 0; k < words; k++) begin
      same = 1'b1;
      for (int p = 0; p < PIPES; p++)
        if (target == ALL_PIPES || target == p) begin
          current = mdl.pipe[p].read(OFFSET_STAGE0 + 20'(k), known);
          if (!known || current != data[32*k +: 32] || pend_model[p] != null)
            same = 1'b0;
        end
      if (!same)
        reg_write_op(pipe_addr(target, OFFSET_STAGE0 + 20'(k)), data[32*k +: 32]);
    end
    reg_write_op(pipe_addr(target, OFFSET_COMMIT), {21'd0, table_code, row});
  endtask

  task automatic write_key(int target, int way, bit valid, bit [31:0] color, bit [23:0] endpoint);
    write_row(target, way ? TABLE_KEY1 : TABLE_KEY0, policy_set(color, endpoint), {192'd0, key_row(valid, color, endpoint)});
  endtask

  task automatic write_policy(int target, int way, bit [7:0] set, bit [63:0] active, bit [63:0] backup);
    write_row(target, way ? TABLE_POLICY1 : TABLE_POLICY0, set, {128'd0, active, backup});
  endtask

  task automatic write_list(int target, bit [7:0] row, bit [3:0] count, bit [239:0] labels);
    write_row(target, TABLE_LIST, row, list_word(count, labels));
  endtask

  task automatic write_nested(int target, bit [7:0] row, bit [2:0] count, bit [119:0] labels);
    write_row(target, TABLE_NESTED, row, {128'd0, nested_word(count, labels)});
  endtask

  task automatic write_control(int target, bit enable);
    reg_write_op(pipe_addr(target, OFFSET_CONTROL), {31'd0, enable});
  endtask

  task automatic write_bsid(int target, bit [11:0] base, bit range_enable);
    reg_write_op(pipe_addr(target, OFFSET_BSID), {15'd0, range_enable, 4'd0, base});
  endtask

  // Generated tables
  function automatic bit [19:0] random_label(int local_percent);
    bit [11:0] upper;
    if (random_below(9, 100) < local_percent)
      return {random_below(9, 2) ? BASE_B : BASE_A, 8'(random_below(9, NESTED_POOL))};
    upper = 12'(random_word(9));
    if (upper == BASE_A || upper == BASE_B)
      upper = upper ^ 12'h800;
    return {upper, 8'(random_word(9))};
  endfunction

  function automatic bit [63:0] random_path(bit valid);
    bit [7:0] list [4];
    bit [5:0] weight [4];
    for (int k = 0; k < 4; k++) begin
      list[k] = 8'(random_below(9, LIST_POOL));
      weight[k] = 6'(random_below(9, 4) == 0 ? 0 : random_below(9, 40));
    end
    return path_word(valid, 2'(random_below(9, 4)), list[0], weight[0], list[1], weight[1],
                     list[2], weight[2], list[3], weight[3]);
  endfunction

  task automatic random_list(int target, bit [7:0] row, int local_percent);
    bit [239:0] labels;
    int count;
    int pick;
    pick = random_below(9, 100);
    if (pick < 4)
      count = 13 + random_below(9, 3);
    else if (pick < 10)
      count = 12;
    else if (pick < 14)
      count = 0;
    else
      count = 1 + random_below(9, 9);
    for (int i = 0; i < LABELS; i++)
      labels[20*i +: 20] = random_label(local_percent);
    write_list(target, row, 4'(count), labels);
  endtask

  task automatic random_nested(int target, bit [7:0] row, int local_percent);
    bit [119:0] labels;
    int count;
    count = random_below(9, 100) < 6 ? 7 : random_below(9, 7);
    for (int j = 0; j < NESTED_LABELS; j++)
      labels[20*j +: 20] = random_label(local_percent);
    write_nested(target, row, 3'(count), labels);
  endtask

  task automatic random_policy(int target, int index);
    bit [31:0] color;
    bit [23:0] endpoint;
    bit [7:0] set;
    int way;
    int pick;
    flow_t f;

    color = {8'(index), 24'(random_word(9))};
    endpoint = endpoint_for_set(color, 24'(random_word(9)), 8'(index * 7 + 3));
    set = policy_set(color, endpoint);
    way = random_below(9, 2);
    pick = random_below(9, 100);
    if (pick < 80)
      write_policy(target, way, set, random_path(1), random_path(random_below(9, 2)));
    else if (pick < 93)
      write_policy(target, way, set, random_path(0), random_path(1));
    else
      write_policy(target, way, set, random_path(0), random_path(0));
    write_key(target, way, 1'b1, color, endpoint);

    // Other way: a valid key of another flow in the same set, or an invalid one
    f.color = color ^ 32'h0101_0000;
    f.endpoint = endpoint;
    if (random_below(9, 2)) begin
      write_policy(target, 1 - way, set, random_path(1), random_path(0));
      write_key(target, 1 - way, 1'b1, f.color, f.endpoint);
    end else
      write_key(target, 1 - way, 1'b0, f.color, f.endpoint);
    for (int p = 0; p < PIPES; p++)
      if (target == ALL_PIPES || target == p) begin
        pool[p].push_back('{color: color, endpoint: endpoint});
        pool[p].push_back(f);
        if (index % 4 == 0)
          pool[p].push_back('{color: color ^ 32'h0000_0202, endpoint: endpoint});
      end
  endtask

  task automatic random_tables(int target, int local_percent);
    for (int r = 0; r < NESTED_POOL; r++)
      random_nested(target, 8'(r), local_percent / 2);
    for (int r = 0; r < LIST_POOL; r++)
      random_list(target, 8'(r), local_percent);
    for (int i = 0; i < POLICY_POOL; i++)
      random_policy(target, i);
  endtask

  // Leave reset at the start of every run
  task automatic power_up();
    #2.1;
    assert_core_reset();
    assert_reg_reset();
    #0.01;
    armed = 1'b1;
    #50.2;
    release_core_reset();
    release_reg_reset();
    wait (reg_f1 >= 0 && reg_g1 >= 0 && core_e1 >= 0);
    reg_cycles(3);
  endtask

  // Clear STATUS so that later reads expect an exact value
  task automatic clear_status();
    reg_write_op({TARGET_SPINE, OFFSET_STATUS}, 32'h1);
    reg_read_op({TARGET_SPINE, OFFSET_STATUS});
  endtask

  task automatic check_first_results(string what, bit expect_no_policy);
    for (int p = 0; p < PIPES; p++) begin
      if (first_edge[p] < 0)
        fail($sformatf("%s: pipe %0d returned no result after the reset", what, p));
      else if (first_edge[p] != core_e1 + 5)
        fail($sformatf("%s: pipe %0d first accepted the descriptor of E%0d, not E6", what, p, first_edge[p] - core_e1 + 1));
      else if (expect_no_policy && first_status[p] != ST_NO_POLICY)
        fail($sformatf("%s: pipe %0d first result has status %0d", what, p, first_status[p]));
    end
  endtask

  // Directed cases from tests/cases
  function automatic bit read_line(int fd, output string line);
    int c;
    line = "";
    c = $fgetc(fd);
    if (c == -1)
      return 1'b0;
    while (c != -1 && c != 10) begin
      if (c != 13)
        line = {line, string'(8'(c))};
      c = $fgetc(fd);
    end
    return 1'b1;
  endfunction

  function automatic void split(string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else
        word = {word, string'(line[i])};
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit [31:0] hex_word(string words [$], int index);
    if (index >= words.size())
      return '0;
    return words[index].atohex();
  endfunction

  function automatic int dec_word(string words [$], int index);
    if (index >= words.size())
      return 0;
    return words[index].atoi();
  endfunction

  function automatic bit [63:0] path_from_words(string words [$], int first);
    return path_word(1'(dec_word(words, first)), 2'(dec_word(words, first + 1)),
                     8'(hex_word(words, first + 2)), 6'(dec_word(words, first + 3)),
                     8'(hex_word(words, first + 4)), 6'(dec_word(words, first + 5)),
                     8'(hex_word(words, first + 6)), 6'(dec_word(words, first + 7)),
                     8'(hex_word(words, first + 8)), 6'(dec_word(words, first + 9)));
  endfunction

  function automatic int status_code(string name);
    case (name)
      "push": return 0;
      "nopolicy": return 1;
      "nesting": return 2;
      "overflow": return 3;
      default: return -1;
    endcase
  endfunction

  task automatic run_case_file(string path, ref int cases, ref int sends);
    int fd;
    string line;
    string words [$];
    string name;
    int pipe;
    int line_number;
    bit [239:0] labels;
    bit [119:0] nested_labels;
    descriptor_t d;
    result_t expected;
    result_t modelled;
    bit known;
    int code;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    pipe = 0;
    name = "";
    line_number = 0;
    while (read_line(fd, line)) begin
      line_number++;
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      case (words[0])
        "case": begin
          name = words.size() > 1 ? words[1] : "unnamed";
          cases++;
          phase($sformatf("case %s", name));
        end
        "pipe": pipe = words.size() > 1 && words[1] == "all" ? ALL_PIPES : dec_word(words, 1);
        "control": write_control(pipe, 1'(dec_word(words, 1)));
        "bsid": write_bsid(pipe, 12'(hex_word(words, 1)), 1'(dec_word(words, 2)));
        "key": write_key(pipe, dec_word(words, 1), 1'(dec_word(words, 4)), hex_word(words, 2), 24'(hex_word(words, 3)));
        "policy": write_policy(pipe, dec_word(words, 1), policy_set(hex_word(words, 2), 24'(hex_word(words, 3))),
                               path_from_words(words, 4), path_from_words(words, 14));
        "flow": begin
          write_policy(pipe, 0, policy_set(hex_word(words, 1), 24'(hex_word(words, 2))),
                       path_word(1, 0, 8'(hex_word(words, 3)), 0, 0, 0, 0, 0, 0, 0), '0);
          write_key(pipe, 0, 1'b1, hex_word(words, 1), 24'(hex_word(words, 2)));
          write_key(pipe, 1, 1'b0, hex_word(words, 1), 24'(hex_word(words, 2)));
        end
        "stage": reg_write_op(pipe_addr(pipe, OFFSET_STAGE0 + 20'(dec_word(words, 1))), hex_word(words, 2));
        "commit": reg_write_op(pipe_addr(pipe, OFFSET_COMMIT), {21'd0, 3'(dec_word(words, 1)), 8'(hex_word(words, 2))});
        "list": begin
          labels = '0;
          for (int i = 0; i < LABELS; i++)
            labels[20*i +: 20] = 20'(hex_word(words, 3 + i));
          write_list(pipe, 8'(hex_word(words, 1)), 4'(dec_word(words, 2)), labels);
        end
        "nested": begin
          nested_labels = '0;
          for (int j = 0; j < NESTED_LABELS; j++)
            nested_labels[20*j +: 20] = 20'(hex_word(words, 3 + j));
          write_nested(pipe, 8'(hex_word(words, 1)), 3'(dec_word(words, 2)), nested_labels);
        end
        "send": begin
          sends++;
          d.color = hex_word(words, 1);
          d.endpoint = 24'(hex_word(words, 2));
          d.flow_hash = 16'(hex_word(words, 3));
          d.tag = '0;
          code = status_code(words.size() > 4 ? words[4] : "");
          expected = '0;
          expected.status = 2'(code);
          expected.count = 4'(dec_word(words, 5));
          for (int i = 0; i < LABELS; i++)
            expected.labels[20*i +: 20] = 20'(hex_word(words, 6 + i));
          if (code < 0)
            fail($sformatf("%s line %0d: unknown status", path, line_number));

          // Check the expectation against the model of every addressed pipe
          for (int p = 0; p < PIPES; p++)
            if (pipe == ALL_PIPES || pipe == p) begin
              modelled = mdl.pipe[p].evaluate(d, known);
              modelled.tag = '0;
              if (!known)
                fail($sformatf("%s line %0d: case %s reads a row it did not write on pipe %0d", path, line_number,
                               name, p));
              else if (code >= 0 && modelled != expected)
                fail($sformatf("%s line %0d: case %s, the model of pipe %0d gives %s (%s), the case expects %s", path,
                               line_number, name, p, result_text(modelled), mdl.pipe[p].trace,
                               result_text(expected)));
              script[p].push_back('{valid: 1'b1, cut: 1'b0, desc: d});
            end
        end
        "end": drain();
        default: fail($sformatf("%s line %0d: unknown keyword %s", path, line_number, words[0]));
      endcase
    end
    $fclose(fd);
    drain();
  endtask

  task automatic test_directed();
    int cases;
    int sends;
    string files [5];
    cases = 0;
    sends = 0;
    files[0] = "tests/cases/policy_match.txt";
    files[1] = "tests/cases/list_fetch.txt";
    files[2] = "tests/cases/binding_sid.txt";
    files[3] = "tests/cases/range_edges.txt";
    files[4] = "tests/cases/splice_sweep.txt";
    foreach (files[i]) begin
      phase($sformatf("read %s", files[i]));
      run_case_file(files[i], cases, sends);
    end
    if (cases < 10)
      fail($sformatf("only %0d directed cases were read", cases));
    phase($sformatf("%0d cases, %0d descriptors", cases, sends));
  endtask

  // Sustained full-rate workload
  task automatic test_workload();
    real rate;
    real window_start;
    real window_end;
    phase("configure tables on all pipes");
    write_bsid(ALL_PIPES, BASE_A, 1'b1);
    random_tables(ALL_PIPES, 30);
    write_control(ALL_PIPES, 1'b1);
    phase("fill the pipes at full rate");
    set_modes(MODE_FULL, 100);
    core_cycles(40);
    phase("measure a window of 2000 cycles with no idle slot");
    window_results = 0;
    window_cycles = 0;
    latency_min = 1000;
    latency_max = 0;
    window_open = 1'b1;
    window_start = $realtime;
    core_cycles(2000);
    window_open = 1'b0;
    window_end = $realtime;
    set_modes(MODE_IDLE, 0);
    drain();
    rate = real'(window_results) / (real'(window_cycles) * core_period);
    phase($sformatf("%0d results in %0d cycles, latency %0d to %0d cycles, %0d checked", window_results,
                    window_cycles, latency_min, latency_max, checked));
    if (window_results != 8 * window_cycles)
      fail($sformatf("%0d results in a window of %0d cycles at full rate", window_results, window_cycles));
    if (latency_min != latency_max)
      fail("latency differs between results");
    $display("FIGURE descriptors_per_ns %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
  endtask

  // Random traffic with register operations
  task automatic random_register_op();
    int pick;
    int target;
    int p;
    flow_t f;
    bit [19:0] offsets [11];
    offsets = '{20'h00, 20'h01, 20'h08, 20'h09, 20'h0A, 20'h0B, 20'h0C, 20'h0F, 20'h02, 20'h11, 20'h8000};
    pick = random_below(8, 100);
    p = random_below(8, PIPES);
    target = random_below(8, 5) == 0 ? ALL_PIPES : p;
    f = pool[p][random_below(8, pool[p].size())];
    if (pick < 22)
      random_list(target, 8'(random_below(8, LIST_POOL)), 30);
    else if (pick < 30)
      random_nested(target, 8'(random_below(8, NESTED_POOL)), 15);
    else if (pick < 36)
      write_policy(target, random_below(8, 2), policy_set(f.color, f.endpoint), random_path(1'(random_below(8, 5) != 0)),
                   random_path(1'(random_below(8, 2))));
    else if (pick < 40)
      write_key(target, random_below(8, 2), 1'(random_below(8, 4) != 0), f.color, f.endpoint);
    else if (pick < 45)
      write_bsid(target, random_below(8, 2) ? BASE_A : BASE_B, 1'(random_below(8, 5) != 0));
    else if (pick < 47)
      reg_write_op(pipe_addr(target, OFFSET_BSID), (random_word(8) & 32'hFFFE_F000) |
                   {15'd0, 1'(random_below(8, 5) != 0), 4'd0, random_below(8, 2) ? BASE_A : BASE_B});
    else if (pick < 50)
      write_control(target, 1'(random_below(8, 6) != 0));
    else if (pick < 52)
      reg_write_op(pipe_addr(target, OFFSET_CONTROL), (random_word(8) & 32'hFFFF_FFFE) | 32'(random_below(8, 6) != 0));
    else if (pick < 70)
      reg_read_op(pipe_addr(p, offsets[random_below(8, 11)]));
    else if (pick < 76)
      reg_read_op({TARGET_SPINE, 20'(random_below(8, 3))});
    else if (pick < 79)
      reg_write_op({TARGET_SPINE, OFFSET_STATUS}, 32'h1);
    else if (pick < 85)
      reg_write_op(pipe_addr(target, OFFSET_STAGE0 + 20'(random_below(8, 8))), random_word(8));
    else if (pick < 88)
      reg_write_op(pipe_addr(p, offsets[8 + random_below(8, 3)]), random_word(8));
    else if (pick < 92)
      reg_write_op({4'(9 + random_below(8, 6)), OFFSET_CONTROL}, 32'h0);
    else if (pick < 96)
      reg_read_op({4'(9 + random_below(8, 6)), 20'(random_below(8, 2))});
    else
      reg_read_op({TARGET_ALL, 20'(random_below(8, 2))});
  endtask

  task automatic test_random();
    phase("configure tables on all pipes, then per pipe");
    write_bsid(ALL_PIPES, BASE_A, 1'b1);
    random_tables(ALL_PIPES, 30);
    for (int p = 0; p < PIPES; p++) begin
      random_list(p, 8'(random_below(9, LIST_POOL)), 30);
      random_nested(p, 8'(random_below(9, NESTED_POOL)), 15);
    end
    write_bsid(3, BASE_B, 1'b1);
    write_control(ALL_PIPES, 1'b1);
    clear_status();
    phase("random traffic and 130 register operations");
    for (int p = 0; p < PIPES; p++) begin
      mode[p] = MODE_RANDOM;
      load[p] = 40 + random_below(9, 56);
    end
    for (int n = 0; n < 130; n++) begin
      if (n % 12 == 0) begin
        int p;
        p = random_below(8, PIPES);
        load[p] = random_below(8, 96);
        if (random_below(8, 2) == 0)
          for (int i = random_below(8, 300); i > 0; i--)
            script[p].push_back('{valid: 1'b1, cut: 1'b0, desc: pool_descriptor(p)});
        if (n % 48 == 0)
          phase($sformatf("%0d register operations, %0d results checked", n, checked));
      end
      random_register_op();
    end
    phase("drain and read back every pipe");
    set_modes(MODE_IDLE, 0);
    drain();
    for (int p = 0; p < PIPES; p++) begin
      reg_read_op(pipe_addr(p, OFFSET_CONTROL));
      reg_read_op(pipe_addr(p, OFFSET_BSID));
    end
    reg_read_op({TARGET_SPINE, OFFSET_ID});
    reg_read_op({TARGET_SPINE, OFFSET_STATUS});
  endtask

  // Tables whose results differ under every mix of old and new values
  localparam bit [31:0] RACE_COLOR = 32'h7100_0000;

  function automatic bit [23:0] race_endpoint(int list);
    return {16'h0001, 8'(list * 16)};
  endfunction

  task automatic race_tables();
    bit [239:0] labels;
    flow_t f;
    write_bsid(ALL_PIPES, BASE_A, 1'b1);
    for (int r = 1; r <= 5; r++)
      write_nested(ALL_PIPES, 8'(r), 3'(r == 5 ? 2 : 1), {60'd0, 20'(24'h0C0000 + r), 20'(24'h0C1000 + r)});
    labels = '0;
    labels[19:0] = {BASE_A, 8'h01};
    labels[39:20] = {BASE_B, 8'h02};
    labels[59:40] = {BASE_B, 8'h03};
    labels[79:60] = {BASE_A, 8'h04};
    labels[99:80] = 20'h12345;
    write_list(ALL_PIPES, 8'h30, 4'd5, labels);
    labels = '0;
    labels[19:0] = {BASE_A, 8'h05};
    labels[39:20] = 20'h22222;
    labels[59:40] = {BASE_A, 8'h05};
    write_list(ALL_PIPES, 8'h31, 4'd3, labels);
    for (int i = 0; i < LABELS; i++)
      labels[20*i +: 20] = 20'h40000 + 20'(i);
    write_list(ALL_PIPES, 8'h32, 4'd12, labels);
    for (int k = 0; k < 3; k++) begin
      f.color = RACE_COLOR + 32'(k);
      f.endpoint = race_endpoint(k);
      write_policy(ALL_PIPES, 0, policy_set(f.color, f.endpoint),
                   path_word(1, 0, 8'h30 + 8'(k), 63, 0, 0, 0, 0, 0, 0), path_word(0, 0, 0, 0, 0, 0, 0, 0, 0, 0));
      write_key(ALL_PIPES, 0, 1'b1, f.color, f.endpoint);
      write_key(ALL_PIPES, 1, 1'b0, f.color, f.endpoint);
    end
  endtask

  function automatic void race_pool(int p, int list);
    pool[p].delete();
    pool[p].push_back('{color: RACE_COLOR + 32'(list), endpoint: race_endpoint(list)});
  endfunction

  // Hold a pipe at full rate while an operation waits, then give it exactly one idle slot
  task automatic race(string what, int target, bit [23:0] addr, bit [31:0] data);
    bit done;
    int count_before;
    int pipes [$];
    pipes.delete();
    for (int p = 0; p < PIPES; p++)
      if (target == ALL_PIPES || target == p)
        pipes.push_back(p);
    foreach (pipes[i])
      mode[pipes[i]] = MODE_FULL;
    core_cycles(30);
    count_before = two_way;
    done = 1'b0;
    fork
      begin
        reg_write_op(addr, data);
        done = 1'b1;
      end
    join_none
    core_cycles(80);
    if (done)
      fail($sformatf("%s: the operation completed although its pipe had no idle slot", what));
    foreach (pipes[i]) begin
      for (int k = 0; k < 3 * i; k++)
        script[pipes[i]].push_back('{valid: 1'b1, cut: 1'b0, desc: pool_descriptor(pipes[i])});
      script[pipes[i]].push_back('{valid: 1'b0, cut: 1'b1, desc: '0});
    end
    wait (done);
    core_cycles(20);
    foreach (pipes[i])
      mode[pipes[i]] = MODE_IDLE;
    drain();
    foreach (pipes[i]) begin
      if (cut_edge[pipes[i]] < 0)
        fail($sformatf("%s: pipe %0d never had its idle slot", what, pipes[i]));
      cut_edge[pipes[i]] = -1;
      cut_id[pipes[i]] = -1;
    end
    phase($sformatf("%s: %0d results told old from new", what, two_way - count_before));
    if (two_way - count_before < 20 * pipes.size())
      fail($sformatf("%s: only %0d results told old from new", what, two_way - count_before));
  endtask

  task automatic test_config_race();
    bit [255:0] row;
    phase("configure tables whose results tell old from new");
    race_tables();
    for (int p = 0; p < PIPES; p++)
      race_pool(p, 0);
    write_control(ALL_PIPES, 1'b1);

    phase("CONTROL on pipe 1, disable then enable, one idle slot");
    race("CONTROL.ENABLE 1 to 0", 1, pipe_addr(1, OFFSET_CONTROL), 32'h0);
    race("CONTROL.ENABLE 0 to 1", 1, pipe_addr(1, OFFSET_CONTROL), 32'h1);

    phase("BSID on pipe 2, base A to base B and back");
    race("BSID base A to B", 2, pipe_addr(2, OFFSET_BSID), {15'd0, 1'b1, 4'd0, BASE_B});
    race("BSID base B to A", 2, pipe_addr(2, OFFSET_BSID), {15'd0, 1'b1, 4'd0, BASE_A});
    race("BSID range disabled", 2, pipe_addr(2, OFFSET_BSID), {15'd0, 1'b0, 4'd0, BASE_A});
    race("BSID range enabled", 2, pipe_addr(2, OFFSET_BSID), {15'd0, 1'b1, 4'd0, BASE_A});

    phase("nested-list commit on pipe 3, read by both stages");
    race_pool(3, 1);
    for (int k = 0; k < 4; k++)
      reg_write_op(pipe_addr(3, OFFSET_STAGE0 + 20'(k)), k == 0 ? 32'h000E_E005 : k == 3 ? 32'h0100_0000 : 32'h0);
    race("nested row 05 commit", 3, pipe_addr(3, OFFSET_COMMIT), {21'd0, TABLE_NESTED, 8'h05});

    phase("segment-list commit on pipe 4, both halves");
    race_pool(4, 2);
    row = mdl.pipe[4].list_row[8'h32];
    row[31:0] = 32'hF00D_0001;
    row[255:224] = 32'h00F0_0D02;
    for (int k = 0; k < 8; k++)
      reg_write_op(pipe_addr(4, OFFSET_STAGE0 + 20'(k)), row[32*k +: 32]);
    race("list row 32 commit", 4, pipe_addr(4, OFFSET_COMMIT), {21'd0, TABLE_LIST, 8'h32});

    phase("key commit on pipe 5");
    race_pool(5, 0);
    reg_write_op(pipe_addr(5, OFFSET_STAGE0 + 20'd1), 32'h0);
    race("key way 0 cleared", 5, pipe_addr(5, OFFSET_COMMIT),
         {21'd0, TABLE_KEY0, policy_set(RACE_COLOR, race_endpoint(0))});

    phase("broadcast BSID write, every pipe at full rate, idle slots in different cycles");
    for (int p = 0; p < PIPES; p++)
      race_pool(p, 0);
    write_key(5, 0, 1'b1, RACE_COLOR, race_endpoint(0));
    write_control(ALL_PIPES, 1'b1);
    write_bsid(ALL_PIPES, BASE_A, 1'b1);
    race("broadcast BSID base A to B", ALL_PIPES, pipe_addr(ALL_PIPES, OFFSET_BSID), {15'd0, 1'b1, 4'd0, BASE_B});
    race("broadcast CONTROL 1 to 0", ALL_PIPES, pipe_addr(ALL_PIPES, OFFSET_CONTROL), 32'h0);
  endtask

  // Wait for a core reset of the stated minimum length, released mid-cycle
  task automatic pulse_core_reset(real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
    wait (core_e1 >= 0);
  endtask

  task automatic pulse_reg_reset(real length_ns);
    assert_reg_reset();
    #(length_ns);
    release_reg_reset();
    wait (reg_f1 >= 0);
  endtask

  task automatic configure_for_resets();
    phase("configure tables and registers");
    write_bsid(ALL_PIPES, BASE_A, 1'b1);
    random_tables(ALL_PIPES, 30);
    for (int p = 0; p < PIPES; p++)
      reg_write_op(pipe_addr(p, OFFSET_STAGE0 + 20'd3), 32'h5A5A_0000 + 32'(p));
    write_control(ALL_PIPES, 1'b1);
    clear_status();
  endtask

  // Access in the first register cycle after a reset, and one cycle earlier
  task automatic early_access(bit core, int first);
    longint f1;
    if (core)
      f1 = reg_g1;
    else
      f1 = reg_f1;
    while (reg_edge < f1 + first - 2)
      @(posedge clk_reg);
    @(negedge clk_reg);
    reg_read_op(pipe_addr(5, OFFSET_STAGE0 + 20'd3));
    reg_read_op({TARGET_SPINE, OFFSET_ID});
  endtask

  task automatic test_reset_core();
    bit [31:0] rdata;
    bit acked;
    bit done;
    int normal;
    int withdrawn;
    configure_for_resets();

    phase("rst_core_n for 40 ns in mid-traffic, clock running");
    set_modes(MODE_FULL, 100);
    core_cycles(40);
    #0.3;
    pulse_core_reset(40.0);
    core_cycles(30);
    check_first_results("reset with clock running", 1'b1);
    phase("first results after the reset: E6 on all pipes, no policy");
    reg_read_op({TARGET_SPINE, OFFSET_STATUS});
    clear_status();
    set_modes(MODE_RANDOM, 85);
    write_control(ALL_PIPES, 1'b1);
    core_cycles(60);

    phase("rst_core_n for 40 ns with clk_core stopped at its assertion");
    set_modes(MODE_FULL, 100);
    core_cycles(40);
    #0.2;
    core_running = 1'b0;
    #0.2;
    if (stack_valid !== 8'hFF)
      fail($sformatf("stack_valid=%b at full rate before the reset", stack_valid));
    assert_core_reset();
    #3.0;
    if (stack_valid !== 8'h00)
      fail("stack_valid rose again while the clock is stopped in reset");
    #5.0;
    core_running = 1'b1;
    #40.0;
    release_core_reset();
    wait (core_e1 >= 0);
    core_cycles(30);
    check_first_results("reset with clock stopped", 1'b1);
    clear_status();

    phase("register access at G2 and at G3 after rst_core_n");
    set_modes(MODE_RANDOM, 60);
    write_control(ALL_PIPES, 1'b1);
    for (int first = 2; first <= 3; first++) begin
      #0.37;
      pulse_core_reset(40.0);
      wait (reg_g1 >= 0);
      early_access(1'b1, first);
      reg_read_op({TARGET_SPINE, OFFSET_STATUS});
      reg_read_op(pipe_addr(5, OFFSET_CONTROL));
      clear_status();
    end

    phase("CONTROL.ENABLE write to pipe 0 waits at full rate when rst_core_n falls");
    set_modes(MODE_RANDOM, 60);
    write_control(ALL_PIPES, 1'b1);
    write_control(0, 1'b0);
    mode[0] = MODE_FULL;
    core_cycles(20);
    done = 1'b0;
    fork
      begin
        reg_op(1'b1, pipe_addr(0, OFFSET_CONTROL), 32'h1, rdata, acked);
        done = 1'b1;
      end
    join_none
    core_cycles(100);
    #0.41;
    pulse_core_reset(40.0);
    wait (done);
    if (!acked)
      fail("the withdrawn CONTROL write was never acknowledged");
    core_cycles(200);
    mode[0] = MODE_RANDOM;
    core_cycles(300);
    reg_read_op({TARGET_SPINE, OFFSET_STATUS});
    reg_read_op(pipe_addr(0, OFFSET_CONTROL));
    clear_status();
    write_control(ALL_PIPES, 1'b1);
    core_cycles(60);

    phase("CONTROL.ENABLE write done in pipe 0, completion not yet crossed, when rst_core_n falls");
    normal = 0;
    withdrawn = 0;
    for (int delay = 1; delay <= 61; delay += delay < 25 ? 3 : 12) begin
      write_control(0, 1'b0);
      mode[0] = MODE_FULL;
      core_cycles(20);
      done = 1'b0;
      fork
        begin
          reg_op(1'b1, pipe_addr(0, OFFSET_CONTROL), 32'h1, rdata, acked);
          done = 1'b1;
        end
      join_none
      core_cycles(80);
      script[0].push_back('{valid: 1'b0, cut: 1'b1, desc: '0});
      wait (cut_edge[0] > 0);
      while (core_edge < cut_edge[0] + 12 + delay)
        @(negedge clk_core);
      #0.23;
      if (done)
        normal++;
      else
        withdrawn++;
      pulse_core_reset(40.0);
      cut_edge[0] = -1;
      cut_id[0] = -1;
      wait (done);
      if (!acked)
        fail($sformatf("CONTROL write with reset %0d cycles after completion was never acknowledged", delay));
      core_cycles(100);
      mode[0] = MODE_RANDOM;
      core_cycles(100);
      reg_read_op({TARGET_SPINE, OFFSET_STATUS});
      reg_read_op(pipe_addr(0, OFFSET_CONTROL));
      clear_status();
      write_control(ALL_PIPES, 1'b1);
      core_cycles(30);
    end
    phase($sformatf("%0d writes acknowledged before the reset, %0d across it", normal, withdrawn));
    phase("pipes enabled again after the resets");
    set_modes(MODE_FULL, 100);
    core_cycles(100);
    set_modes(MODE_IDLE, 0);
  endtask

  // Broadcast that waits for pipe 7, with rst_reg_n in one phase of the handshake
  task automatic reg_reset_in_phase(int handshake_phase, bit stop_clock);
    bit [11:0] base;
    bit done;
    bit [11:0] old_base [PIPES];
    base = mdl.pipe[0].bsid_base == BASE_A ? BASE_B : BASE_A;
    for (int p = 0; p < PIPES; p++)
      old_base[p] = mdl.pipe[p].bsid_base;
    set_modes(MODE_RANDOM, 50);
    mode[7] = MODE_FULL;
    core_cycles(20);
    done = 1'b0;
    fork
      begin
        write_bsid(ALL_PIPES, base, 1'b1);
        done = 1'b1;
      end
    join_none
    core_cycles(150);
    if (handshake_phase > 1)
      script[7].push_back('{valid: 1'b0, cut: 1'b0, desc: '0});
    req_hold = 3;
    case (handshake_phase)
      1: ;
      2: begin
        wait (reg_ack === 1'b1);
        @(posedge clk_reg);
      end
      3: wait (reg_ack === 1'b1 && reg_req === 1'b0);
      default: wait (done);
    endcase
    #1.0;
    req_hold = 0;
    if (handshake_phase == 2 && !(reg_req === 1'b1 && reg_ack === 1'b1) ||
        handshake_phase == 3 && !(reg_req === 1'b0 && reg_ack === 1'b1))
      fail($sformatf("handshake phase %0d was not reached for the reset", handshake_phase));
    if (stop_clock) begin
      reg_running = 1'b0;
      #0.5;
    end
    if (verbose)
      $display("  rst_reg_n falls with reg_req=%b reg_ack=%b", reg_req, reg_ack);
    assert_reg_reset();
    if (stop_clock) begin
      #8.0;
      if (reg_ack !== 1'b0)
        fail("reg_ack rose again while clk_reg is stopped in reset");
      reg_running = 1'b1;
    end
    #40.0;
    release_reg_reset();
    wait (reg_f1 >= 0);
    wait (done);
    early_access(1'b0, 3);
    core_cycles(40);
    settle_ops();
    mode[7] = MODE_RANDOM;
    read_all_bsid();
    for (int p = 0; p < PIPES; p++) begin
      if (has_pending(p))
        forget_op(p);
      if (handshake_phase == 1 && p == 7 && mdl.pipe[p].bsid_base != old_base[p])
        fail("a broadcast that was not yet in pipe 7's slot reached pipe 7 across rst_reg_n");
      if ((handshake_phase > 1 || p != 7) && mdl.pipe[p].bsid_base != base)
        fail($sformatf("the broadcast did not reach pipe %0d although it was in its slot", p));
    end
    clear_status();
  endtask

  // A request whose reg_req stays high through rst_reg_n is taken again at F3 and completes with its own data
  task automatic held_request_across_reset(int variant);
    bit [11:0] base;
    bit done;
    base = mdl.pipe[0].bsid_base == BASE_A ? BASE_B : BASE_A;
    set_modes(MODE_RANDOM, 50);
    mode[7] = MODE_FULL;
    core_cycles(20);
    hold_across_reset = 1'b1;
    done = 1'b0;
    if (variant == 1) begin
      reg_cycles(1);
      #1.3;
      assert_reg_reset();
    end
    fork
      begin
        write_bsid(ALL_PIPES, base, 1'b1);
        done = 1'b1;
      end
    join_none
    if (variant != 1) begin
      core_cycles(150);
      if (done)
        fail("the held broadcast completed although pipe 7 had no idle slot");
      if (variant == 2) begin
        reg_running = 1'b0;
        #0.5;
      end
      assert_reg_reset();
      if (variant == 2) begin
        #8.0;
        reg_running = 1'b1;
      end
    end
    #40.0;
    release_reg_reset();
    wait (reg_f1 >= 0);

    // The request is taken again after the reset and waits for pipe 7 once more
    reg_cycles(12);
    if (done)
      fail("the held broadcast completed after the reset although pipe 7 had no idle slot");
    script[7].push_back('{valid: 1'b0, cut: 1'b0, desc: '0});
    wait (done);
    hold_across_reset = 1'b0;
    core_cycles(40);
    settle_ops();
    mode[7] = MODE_RANDOM;
    read_all_bsid();
    for (int p = 0; p < PIPES; p++)
      if (mdl.pipe[p].bsid_base != base || !mdl.pipe[p].bsid_known)
        fail($sformatf("the held broadcast did not leave base %03h in pipe %0d", base, p));
  endtask

  // Probe flow of the commit sweep, in a set that no generated policy uses
  localparam bit [31:0] PROBE_COLOR = 32'h4000_0003;
  localparam bit [23:0] PROBE_ENDPOINT = 24'h0040B0;

  task automatic test_reset_reg();
    bit done;
    longint start;
    int length;
    bit [255:0] row_a;
    bit [255:0] row_b;
    int old_count;
    int new_count;
    configure_for_resets();

    for (int k = 1; k <= 4; k++) begin
      phase($sformatf("rst_reg_n for 40 ns in handshake phase %0d, broadcast waiting for pipe 7", k));
      reg_reset_in_phase(k, 1'b0);
    end
    phase("rst_reg_n in handshake phase 2 with clk_reg stopped");
    reg_reset_in_phase(2, 1'b1);
    phase("rst_reg_n in handshake phase 3 with clk_reg stopped");
    reg_reset_in_phase(3, 1'b1);

    phase("length of a broadcast transfer with one idle slot in pipe 7");
    set_modes(MODE_RANDOM, 50);
    mode[7] = MODE_FULL;
    for (int i = 0; i < 30; i++)
      script[7].push_back('{valid: 1'b1, cut: 1'b0, desc: pool_descriptor(7)});
    script[7].push_back('{valid: 1'b0, cut: 1'b0, desc: '0});
    @(negedge clk_reg);
    start = reg_edge;
    write_bsid(ALL_PIPES, BASE_A, 1'b1);
    length = int'(reg_edge - start);
    phase($sformatf("transfer takes %0d clk_reg cycles", length));

    for (int k = 0; k <= length + 1; k++) begin
      phase($sformatf("rst_reg_n in clk_reg cycle %0d of a broadcast transfer", k));
      set_modes(MODE_RANDOM, 50);
      mode[7] = MODE_FULL;
      @(negedge clk_reg);
      done = 1'b0;
      fork
        begin
          write_bsid(ALL_PIPES, mdl.pipe[0].bsid_base == BASE_A ? BASE_B : BASE_A, 1'b1);
          done = 1'b1;
        end
      join_none
      for (int i = 0; i < 30; i++)
        script[7].push_back('{valid: 1'b1, cut: 1'b0, desc: pool_descriptor(7)});
      script[7].push_back('{valid: 1'b0, cut: 1'b0, desc: '0});
      reg_cycles(k);
      #(0.9 * (k % 10));
      assert_reg_reset();
      #40.0;
      release_reg_reset();
      wait (reg_f1 >= 0);
      wait (done);
      early_access(1'b0, 3);
      core_cycles(40);
      settle_ops();
      mode[7] = MODE_RANDOM;
      read_all_bsid();
      for (int p = 0; p < PIPES; p++)
        if (has_pending(p))
          forget_op(p);
      if (!mdl.pipe[0].bsid_known)
        write_bsid(ALL_PIPES, BASE_A, 1'b1);
    end

    phase("broadcast request raised before rst_reg_n and held high across it");
    held_request_across_reset(0);
    phase("broadcast request raised during rst_reg_n and held high after it");
    held_request_across_reset(1);
    phase("broadcast request held high across rst_reg_n, clk_reg stopped at the assertion");
    held_request_across_reset(2);

    for (int first = 2; first <= 3; first++) begin
      phase($sformatf("register access at F%0d after rst_reg_n", first));
      #0.61;
      pulse_reg_reset(40.0);
      early_access(1'b0, first);
    end

    phase("rst_reg_n falls across clk_core while a list commit for pipe 3 waits at full rate");
    set_modes(MODE_RANDOM, 50);
    row_a = list_word(4'd12, {20'h1100B, 20'h1100A, 20'h11009, 20'h11008, 20'h11007, 20'h11006,
                              20'h11005, 20'h11004, 20'h11003, 20'h11002, 20'h11001, 20'h11000});
    row_b = row_a;
    row_b[95:64] = 32'h0F0F_0F0F ^ row_a[95:64];
    row_b[223:192] = 32'hF0F0_F0F0 ^ row_a[223:192];
    write_policy(3, 0, policy_set(PROBE_COLOR, PROBE_ENDPOINT),
                 path_word(1, 0, 8'h40, 63, 0, 0, 0, 0, 0, 0), path_word(0, 0, 0, 0, 0, 0, 0, 0, 0, 0));
    write_key(3, 0, 1'b1, PROBE_COLOR, PROBE_ENDPOINT);
    write_key(3, 1, 1'b0, PROBE_COLOR, PROBE_ENDPOINT);

    // Stage the list row last, so that each step changes only one word in each macro
    write_row(3, TABLE_LIST, 8'h40, row_a);
    pool[3].push_back('{color: PROBE_COLOR, endpoint: PROBE_ENDPOINT});
    old_count = 0;
    new_count = 0;
    for (int step = 0; step < 100; step++) begin
      bit [255:0] next;
      next = mdl.pipe[3].list_row[8'h40] == row_a ? row_b : row_a;
      reg_write_op(pipe_addr(3, OFFSET_STAGE0 + 20'd2), next[95:64]);
      reg_write_op(pipe_addr(3, OFFSET_STAGE0 + 20'd6), next[223:192]);
      mode[3] = MODE_FULL;
      core_cycles(10);
      done = 1'b0;
      fork
        begin
          reg_write_op(pipe_addr(3, OFFSET_COMMIT), {21'd0, TABLE_LIST, 8'h40});
          done = 1'b1;
        end
      join_none
      core_cycles(60);
      for (int i = 0; i < 3; i++)
        script[3].push_back('{valid: 1'b1, cut: 1'b0, desc: pool_descriptor(3)});
      script[3].push_back('{valid: 1'b0, cut: 1'b0, desc: '0});
      #(0.05 * step);
      assert_reg_reset();
      #40.0;
      release_reg_reset();
      wait (reg_f1 >= 0);
      wait (done);
      core_cycles(30);
      settle_ops();
      mode[3] = MODE_IDLE;
      for (int i = 0; i < 12; i++)
        script[3].push_back('{valid: 1'b1, cut: 1'b0, desc: '{color: PROBE_COLOR, endpoint: PROBE_ENDPOINT,
                                                              flow_hash: 16'(i), tag: 24'h0}});
      for (int i = 0; i < 24; i++)
        script[3].push_back('{valid: 1'b1, cut: 1'b0, desc: pool_descriptor(3)});
      drain();
      if (has_pending(3)) begin
        fail($sformatf("step %0d: no probe told the old row from the new one (operation %0d, aborted %0d, final %0d)",
                       step, pend_id[3], pend_aborted[3], pend_final[3]));
        forget_op(3);
        write_row(3, TABLE_LIST, 8'h40, row_a);
      end else if (mdl.pipe[3].list_row[8'h40] == next)
        new_count++;
      else
        old_count++;
      if (step % 20 == 19)
        phase($sformatf("%0d steps of 50 ps: %0d commits completed, %0d cancelled", step + 1, new_count, old_count));
    end
    set_modes(MODE_IDLE, 0);
  endtask

  task automatic test_reset_both();
    bit done;
    configure_for_resets();
    for (int order = 0; order < 3; order++) begin
      phase($sformatf("both resets in mid-traffic with a broadcast pending, %s",
                      order == 0 ? "released together" : order == 1 ? "rst_core_n released first" :
                      "rst_reg_n released first"));
      set_modes(MODE_RANDOM, 70);
      mode[7] = MODE_FULL;
      core_cycles(20);
      done = 1'b0;
      fork
        begin
          write_bsid(ALL_PIPES, BASE_B, 1'b1);
          done = 1'b1;
        end
      join_none
      core_cycles(100);
      set_modes(MODE_FULL, 100);
      core_cycles(20);
      #0.33;
      assert_core_reset();
      assert_reg_reset();
      #40.0;
      if (order == 1) begin
        release_core_reset();
        #20.0;
        release_reg_reset();
      end else if (order == 2) begin
        release_reg_reset();
        #20.0;
        release_core_reset();
      end else begin
        release_core_reset();
        release_reg_reset();
      end
      wait (core_e1 >= 0 && reg_f1 >= 0 && reg_g1 >= 0);
      wait (done);
      core_cycles(30);
      check_first_results("both resets", 1'b1);
      set_modes(MODE_RANDOM, 70);
      early_access(1'b0, 3);
      for (int p = 0; p < PIPES; p++)
        reg_read_op(pipe_addr(p, OFFSET_BSID));
      clear_status();
      write_control(ALL_PIPES, 1'b1);
      write_bsid(ALL_PIPES, BASE_A, 1'b1);
      core_cycles(50);
    end

    phase("both resets with both clocks stopped");
    set_modes(MODE_FULL, 100);
    core_cycles(40);
    #0.2;
    core_running = 1'b0;
    reg_running = 1'b0;
    #0.3;
    assert_core_reset();
    assert_reg_reset();
    #6.0;
    if (stack_valid !== 8'h00 || reg_ack !== 1'b0)
      fail("an output rose again while the clocks are stopped in reset");
    core_running = 1'b1;
    reg_running = 1'b1;
    #40.0;
    release_core_reset();
    release_reg_reset();
    wait (core_e1 >= 0 && reg_f1 >= 0 && reg_g1 >= 0);
    core_cycles(30);
    check_first_results("both resets, clocks stopped", 1'b1);
    set_modes(MODE_RANDOM, 70);
    early_access(1'b1, 3);
    clear_status();
    set_modes(MODE_RANDOM, 80);
    write_control(ALL_PIPES, 1'b1);
    core_cycles(100);
    set_modes(MODE_IDLE, 0);
  endtask

  // Short run for the four-state simulator
  task automatic test_xcheck();
    phase("configure tables and run traffic");
    write_bsid(ALL_PIPES, BASE_A, 1'b1);
    random_tables(ALL_PIPES, 30);
    write_control(ALL_PIPES, 1'b1);
    set_modes(MODE_RANDOM, 70);
    core_cycles(300);
    reg_read_op({TARGET_SPINE, OFFSET_ID});
    reg_read_op(pipe_addr(2, OFFSET_BSID));
    set_modes(MODE_IDLE, 0);
  endtask

  // Main sequence
  initial begin
    string text;
    int failures;

    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if ($value$plusargs("reg_period_ns=%s", text))
      reg_period = text.atoreal();
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    if ($value$plusargs("watchdog_ns=%s", text))
      watchdog_ns = text.atoreal();
    for (int s = 0; s < 10; s++)
      rng[s] = 32'h9E37_79B9 * (s + 1) ^ (32'(seed) * 32'h85EB_CA6B) ^ 32'h1;
    mdl = new();
    for (int p = 0; p < PIPES; p++) begin
      pend_model[p] = null;
      pend_id[p] = -1;
      pend_aborted[p] = 1'b0;
      pend_final[p] = 1'b0;
      pend_offset[p] = '0;
      pend_data[p] = '0;
      new_seen[p] = -1;
      cut_edge[p] = -1;
      cut_id[p] = -1;
      mode[p] = MODE_IDLE;
      load[p] = 0;
      tag_count[p] = 0;
      first_edge[p] = -1;
      first_status[p] = -1;
    end
    failures = self_test();
    if (failures != 0)
      fail($sformatf("reference model self-test: %0d failures", failures));
    $display("[0.0 ns] %s: seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, seed, core_period, reg_period);

    fork
      run_core_clock();
      run_reg_clock();
      register_server();
      row_server();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_run("watchdog");
      end
    join_none

    power_up();
    if (!known_test(test_name))
      fail($sformatf("unknown test %s", test_name));
    started = 1'b1;
    wait (finished);
    drain();
    finish_run("");
  end

  // One process a test keeps each test in its own compiled routine
  function automatic bit known_test(string name);
    return name inside {"workload", "random", "directed", "config_race", "reset_core", "reset_reg", "reset_both",
                        "xcheck"};
  endfunction

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "directed") begin
      test_directed();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "config_race") begin
      test_config_race();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "xcheck" || !known_test(test_name)) begin
      if (test_name == "xcheck")
        test_xcheck();
      finished = 1'b1;
    end
  end

endmodule
