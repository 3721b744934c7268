module ragged_transposer_tb;

  import transposer_model_pkg::*;
  import transposer_tb_pkg::*;

  // port widths are drawn for eight lanes, and the lanes in use come from STATUS.NUM_SLICES
  localparam int Lanes = MaxLanes;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int busy;
    bit raw;
    int unsigned id;
  } request_t;

  real period_ns = 0.833;
  string test = "workload";
  int unsigned seed = 1;
  int corrupt_expected = -1;
  int unsigned cycle_limit = 200000;

  logic clk = 0;
  logic rst_n = 0;
  logic [Lanes-1:0] ingress_valid_q = '0;
  logic [256*Lanes-1:0] ingress_data = '0;
  logic [24*Lanes-1:0] ingress_side = '0;
  logic [Lanes-1:0] ingress_ready;
  logic [Lanes-1:0] egress_valid;
  logic [256*Lanes-1:0] egress_data;
  logic [Lanes-1:0] egress_credit_q = '0;
  logic mask_valid;
  logic [255:0] mask_data;
  logic [31:0] mask_tag;
  logic mask_credit_q = 0;
  logic reg_req_q = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [4*Lanes+3:0] scan_in = '0;
  logic [4*Lanes+3:0] scan_out;

  // partners drop what they drive as soon as rst_n falls, but for a source that ignores reset
  logic [Lanes-1:0] stale_lanes = '0;
  wire [Lanes-1:0] ingress_valid = ingress_valid_q & ({Lanes{rst_n}} | stale_lanes);
  wire [Lanes-1:0] egress_credit = egress_credit_q & {Lanes{rst_n}};
  wire mask_credit = mask_credit_q & rst_n;
  wire reg_req = reg_req_q & rst_n;

  ragged_transposer dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_side(ingress_side),
    .ingress_ready(ingress_ready),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_credit(egress_credit),
    .mask_valid(mask_valid),
    .mask_data(mask_data),
    .mask_tag(mask_tag),
    .mask_credit(mask_credit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  transposer_model model;
  random_source rng;
  random_source jitter;
  lane_source source[Lanes];
  credit_sink sink[Lanes];
  credit_sink mask_sink;

  int unsigned failures = 0;
  int unsigned cycle = 0;
  int unsigned num_slices = 0;

  // reset episode, counted in edges from E0 and from R0
  bit in_reset = 0;
  bit reset_seen = 0;
  int reset_edge = -1;
  int release_edge = -1;

  // per lane: ready at E0, the first edge count from E0 that sees it low, and the first from R0 that sees it high again
  bit ready_at_reset[Lanes];
  int ready_fall[Lanes];
  int ready_rise[Lanes];

  // register master
  request_t reg_queue[$];
  request_t active;
  bit request_active = 0;
  int request_start = 0;
  logic [31:0] reg_result[int unsigned];
  int unsigned next_request_id = 0;
  int unsigned requests_done = 0;

  // what the bench knows of the running batch, as cycles of execution
  int start_exec = -1;
  int mask_end = -1;
  int egress_end = -1;
  int mapper_idle_seen = -1;
  int unsigned batch_descriptor_count = 0;
  bit mapper_held = 0;
  bit batch_running = 0;

  // expected error bits and the cycle each was last set
  logic [31:0] error_shadow;
  int error_since[32] = '{default: 0};

  // ingress sources
  bit [Lanes-1:0] ingress_hold = 0;
  int pause_after[Lanes] = '{default: 0};
  int unsigned gap_percent = 0;
  int corrupt_at[Lanes] = '{default: 0};
  logic [23:0] corrupt_mask[Lanes] = '{default: '0};
  int unsigned beats_accepted[Lanes] = '{default: 0};
  bit measuring = 0;
  int unsigned measured_beats[Lanes] = '{default: 0};
  int unsigned first_beat_cycle[Lanes] = '{default: 0};
  int unsigned last_beat_cycle[Lanes] = '{default: 0};

  // operand buffers and mask consumer
  int unsigned credit_delay_percent = 0;
  int credit_last_reset_cycle_lane = -1;
  int credit_first_cycle_lane = -1;
  bit mask_credit_first_cycle = 0;
  int unsigned egress_beats = 0;
  int unsigned quiet_edges_checked = 0;
  int unsigned status_reads_at_fall = 0;
  int unsigned mask_inflight[2] = '{default: 0};
  bit mask_measuring = 0;
  int unsigned mask_idle_cycles = 0;
  int unsigned mask_idle_at_change = 0;
  bit mask_after_segment_end = 0;
  bit mask_batch_open = 0;

  function void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function void partners_reset();
    model.reset();
    for (int l = 0; l < Lanes; l++) begin
      source[l].clear();
      if (stale_lanes[l] && ingress_valid_q[l]) begin
        source[l].data.push_back(ingress_data[256 * l +: 256]);
        source[l].side.push_back(ingress_side[24 * l +: 24]);
      end
      sink[l].reset();
      beats_accepted[l] = 0;
      corrupt_at[l] = -1;
      pause_after[l] = -1;
    end
    mask_sink.reset();
    mask_inflight = '{0, 0};
    if (request_active) begin
      reg_result[active.id] = 'x;
      requests_done++;
    end
    request_active = 0;
    start_exec = -1;
    mask_end = -1;
    egress_end = -1;
    mapper_idle_seen = -1;
    batch_running = 0;
    mapper_held = 0;
    error_shadow = '0;
  endfunction

  // clock
  initial begin
    int unsigned high_ps;
    int unsigned low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps * 1ps) clk = 1;
      #(low_ps * 1ps) clk = 0;
    end
  end

  // busy state in an execution cycle: 1 busy, 0 idle, -1 not known to the bench
  function int mask_busy_at(int x);
    return start_exec >= 0 && x > start_exec && (mask_end < 0 || x <= mask_end);
  endfunction

  function int mapper_busy_at(int x);
    if (start_exec < 0 || x <= start_exec)
      return 0;
    if (x <= start_exec + batch_descriptor_count)
      return 1;
    if ((egress_end >= 0 && x >= egress_end) || (mapper_idle_seen >= 0 && x >= mapper_idle_seen))
      return 0;
    if (mapper_held)
      return 1;
    return -1;
  endfunction

  function void check_status(int x, logic [31:0] value);
    int mapper;
    if (num_slices == 0) begin
      num_slices = value[19:16];
      if (num_slices != 8 && num_slices != 6)
        fail($sformatf("STATUS.NUM_SLICES is %0d", num_slices));
    end else if (value[19:16] != num_slices)
      fail($sformatf("STATUS.NUM_SLICES changed to %0d", value[19:16]));
    if ((value & ~32'h000F_0003) != 0)
      fail($sformatf("STATUS has unlisted bits set: %h", value));
    if (x == mask_end || x == mask_end + 1)
      status_reads_at_fall++;
    if (value[1] !== mask_busy_at(x))
      fail($sformatf("STATUS.MASK_BUSY is %b in cycle %0d, expected %0d (start %0d, last mask %0d)", value[1], x,
                     mask_busy_at(x), start_exec, mask_end));
    mapper = mapper_busy_at(x);
    if (mapper >= 0 && value[0] !== mapper[0])
      fail($sformatf("STATUS.MAPPER_BUSY is %b in cycle %0d, expected %0d (start %0d, %0d descriptors, last egress %0d)",
                     value[0], x, mapper, start_exec, batch_descriptor_count, egress_end));
    if (value[0] === 1'b0 && start_exec >= 0 && x > start_exec && mapper_idle_seen < 0)
      mapper_idle_seen = x;
  endfunction

  // an event bit may lag its cause, but only within its own window
  function void check_error_word(int x, logic [31:0] value);
    logic [31:0] expected;
    expected = model.error_word();
    for (int b = 0; b < 32; b++) begin
      int settle;
      settle = (b < 8) ? 40 : (b == ErrorMaskCredit) ? 8 : 0;
      if (!expected[b] && value[b] !== 1'b0)
        fail($sformatf("ERROR bit %0d is %b in cycle %0d, expected 0", b, value[b], x));
      else if (expected[b] && value[b] !== 1'b1) begin
        if (b == ErrorTableGap) begin
          if (egress_end >= 0 && x >= egress_end)
            fail($sformatf("ERROR.TABLE_GAP is %b after the batch, expected 1", value[b]));
        end else if (x > error_since[b] + settle)
          fail($sformatf("ERROR bit %0d is %b in cycle %0d, expected 1 since cycle %0d", b, value[b], x, error_since[b]));
      end
    end
  endfunction

  function void complete_request(int x, logic [31:0] data);
    int busy;
    logic [31:0] expected;
    int unsigned word;

    word = active.address[15:2];
    if (active.write) begin
      if (data !== 32'd0)
        fail($sformatf("reg_rdata is %h on a write acknowledgement", data));
      if (active.busy >= 0 || !(word == AddrControl[15:2] || word == AddrBatch[15:2] ||
                                (word >= AddrSegment[15:2] && word < AddrSegment[15:2] + TableEntries)))
        busy = (active.busy >= 0) ? active.busy : 0;
      else
        busy = (mask_busy_at(x) || mapper_busy_at(x) == 1) ? 1 : mapper_busy_at(x);
      if (busy < 0)
        fail($sformatf("bench ordering: write to %h in cycle %0d with the mapper state unknown", active.address, x));
      if (word == AddrControl[15:2] && active.data[0] && busy == 0) begin
        start_exec = x;
        mask_end = -1;
        egress_end = -1;
        mapper_idle_seen = -1;
        batch_running = 1;
      end
      model.write_register(active.address, active.data, busy == 1);
      if (start_exec == x) begin
        batch_descriptor_count = model.batch_descriptors;
        model.descriptors.delete();
      end
    end else if (!active.raw) begin
      if (word == AddrStatus[15:2])
        check_status(x, data);
      else if (word == AddrError[15:2])
        check_error_word(x, data);
      else begin
        expected = model.read_register(active.address);
        if (data !== expected)
          fail($sformatf("read of %h returned %h, expected %h", active.address, data, expected));
      end
    end
    reg_result[active.id] = data;
    requests_done++;
  endfunction

  // one cycle of every partner
  always @(posedge clk) begin : step_cycle
    string reason;
    bit offer;
    bit held;
    beat_t seen;
    logic [31:0] now_errors;
    int available;

    cycle++;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_seen = 1;
        reset_edge = 0;
        release_edge = -1;
        partners_reset();
      end else
        reset_edge++;
    end else if (in_reset) begin
      in_reset = 0;
      release_edge = 0;
      reset_edge++;
    end else if (reset_seen && release_edge < 1000000) begin
      release_edge++;
      reset_edge++;
    end

    // edges on which each lane's ready falls and rises
    if (reset_seen) begin
      for (int l = 0; l < Lanes; l++) begin
        if (reset_edge == 0) begin
          ready_at_reset[l] = ingress_ready[l];
          ready_fall[l] = -1;
          ready_rise[l] = -1;
        end
        if (ready_fall[l] < 0 && ingress_ready[l] === 1'b0)
          ready_fall[l] = reset_edge;
        else if (ready_fall[l] >= 0 && ready_rise[l] < 0 && release_edge >= 0 && ingress_ready[l] === 1'b1)
          ready_rise[l] = release_edge;
      end
      if (in_reset && (ingress_valid & ingress_ready & stale_lanes) != '0)
        fail("a beat of the source that ignores reset was taken before the reset acted");
    end

    // no port moves from E4 to the first cycle after reset
    if (reset_seen && reset_edge >= 5 && (in_reset || release_edge <= 4)) begin
      quiet_edges_checked++;
      if (ingress_ready !== '0)
        fail($sformatf("ingress_ready is %b in reset", ingress_ready));
      if (egress_valid !== '0)
        fail($sformatf("egress_valid is %b in reset", egress_valid));
      if (mask_valid !== 1'b0)
        fail($sformatf("mask_valid is %b in reset", mask_valid));
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b in reset", reg_ack));
    end

    if (!in_reset && reset_seen && release_edge >= 1) begin
      if ($isunknown({ingress_ready, egress_valid, mask_valid, reg_ack}))
        fail($sformatf("unknown control output: ready %b valid %b mask %b ack %b", ingress_ready, egress_valid,
                       mask_valid, reg_ack));

      // register port
      if (reg_ack === 1'b1) begin
        if (!request_active)
          fail("reg_ack with no request");
        else if (cycle != request_start + 2)
          fail($sformatf("reg_ack in cycle %0d for a request first seen in cycle %0d", cycle, request_start));
        else begin
          request_active = 0;
          complete_request(cycle - 1, reg_rdata);
        end
      end else if (request_active && cycle >= request_start + 2) begin
        fail($sformatf("no reg_ack two cycles after the request of cycle %0d", request_start));
        request_active = 0;
        reg_result[active.id] = 'x;
        requests_done++;
      end

      for (int l = 0; l < num_slices; l++) begin
        if (ingress_valid[l] && ingress_ready[l]) begin
          model.ingress(l, ingress_data[256 * l +: 256], ingress_side[24 * l +: 24]);
          source[l].pop();
          beats_accepted[l]++;
          if (measuring) begin
            if (measured_beats[l] == 0)
              first_beat_cycle[l] = cycle;
            last_beat_cycle[l] = cycle;
            measured_beats[l]++;
          end
        end

        if (egress_valid[l]) begin
          egress_beats++;
          seen = egress_data[256 * l +: 256];
          if (egress_beats == corrupt_expected)
            seen[0] = !seen[0];
          if (!sink[l].receive())
            fail($sformatf("lane %0d: egress beat sent with the operand buffer full", l));
          if (!model.egress(l, seen, reason))
            fail($sformatf("lane %0d: %s", l, reason));
        end
      end
      for (int l = num_slices; l < Lanes && num_slices > 0; l++)
        if (egress_valid[l] || ingress_ready[l])
          fail($sformatf("lane %0d is beyond NUM_SLICES but active", l));

      // masks
      available = CreditDepth - mask_sink.fill - mask_inflight[0] - mask_inflight[1];
      if (mask_valid) begin
        if (!mask_sink.receive())
          fail("mask sent with the mask consumer full");
        if (!model.mask(mask_data, mask_tag, reason))
          fail(reason);
        if (mask_tag[26]) begin
          mask_end = cycle;
          mask_batch_open = 0;
        end else
          mask_batch_open = 1;
        mask_after_segment_end = mask_tag[25];
      end else if (mask_measuring && mask_batch_open && model.masks.size() > 0 && available >= 4) begin
        mask_idle_cycles++;
        if (mask_after_segment_end)
          mask_idle_at_change++;
        mask_after_segment_end = 0;
      end

      if (batch_running && start_exec >= 0 && egress_end < 0) begin
        bit drained;
        drained = 1;
        for (int l = 0; l < num_slices; l++)
          if (model.tiles_left(l) > 0)
            drained = 0;
        if (drained)
          egress_end = cycle;
      end
      if (batch_running && egress_end >= 0 && mask_end >= 0)
        batch_running = 0;
    end

    // error events as the model sees them
    now_errors = model.error_word();
    for (int b = 0; b < 32; b++)
      if (now_errors[b] && !error_shadow[b])
        error_since[b] = cycle;
    error_shadow = now_errors;

    // drive the next cycle
    mask_inflight[1] = mask_inflight[0];
    mask_inflight[0] = 0;
    if (in_reset) begin
      ingress_valid_q <= ingress_valid_q & stale_lanes;
      mask_credit_q <= 0;
      reg_req_q <= 0;
      egress_credit_q <= '0;
    end else begin
      for (int l = 0; l < Lanes; l++) begin
        held = ingress_valid_q[l] && !ingress_ready[l];
        if (!held) begin
          offer = l < num_slices && release_edge >= 3 && source[l].size() > 0 && !ingress_hold[l] &&
                  !(pause_after[l] >= 0 && beats_accepted[l] >= pause_after[l]);
          if (gap_percent > 0 && jitter.below(100) < gap_percent)
            offer = 0;
          ingress_valid_q[l] <= offer;
          if (offer) begin
            ingress_data[256 * l +: 256] <= source[l].data[0];
            ingress_side[24 * l +: 24] <= (beats_accepted[l] == corrupt_at[l]) ? source[l].side[0] ^ corrupt_mask[l] :
                                                                                   source[l].side[0];
          end
        end

        if (release_edge == 2 && l == credit_last_reset_cycle_lane) begin
          egress_credit_q[l] <= 1;
          credit_last_reset_cycle_lane = -1;
        end else if (release_edge == 3 && l == credit_first_cycle_lane) begin
          egress_credit_q[l] <= 1;
          credit_first_cycle_lane = -1;
          model.slice_error[l] = 1;
        end else if (sink[l].extra) begin
          egress_credit_q[l] <= sink[l].pulse();
          model.slice_error[l] = 1;
        end else if (credit_delay_percent > 0 && jitter.below(100) < credit_delay_percent)
          egress_credit_q[l] <= 0;
        else
          egress_credit_q[l] <= sink[l].pulse();
      end

      if (release_edge == 3 && mask_credit_first_cycle) begin
        mask_credit_q <= 1;
        mask_credit_first_cycle = 0;
        model.error_flags[ErrorMaskCredit] = 1;
      end else if (mask_sink.extra) begin
        mask_credit_q <= mask_sink.pulse();
        model.error_flags[ErrorMaskCredit] = 1;
      end else if (credit_delay_percent > 0 && jitter.below(100) < credit_delay_percent)
        mask_credit_q <= 0;
      else begin
        mask_inflight[0] = mask_sink.pulse();
        mask_credit_q <= mask_inflight[0][0];
      end

      // a new request may follow in the cycle after its acknowledgement
      if (!request_active && reg_queue.size() > 0 && release_edge >= 3) begin
        active = reg_queue.pop_front();
        request_active = 1;
        request_start = cycle + 1;
        reg_req_q <= 1;
        reg_write <= active.write;
        reg_addr <= active.address;
        reg_wdata <= active.write ? active.data : jitter.next();
      end else if (!request_active)
        reg_req_q <= 0;
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, %s", cycle, model.outstanding()));
      finish_run();
    end
  end

  // sequences

  task automatic step(int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic finish_run();
    if (!model.idle())
      fail({"scoreboard not empty: ", model.outstanding()});
    for (int l = 0; l < Lanes; l++)
      if (source[l].size() > 0)
        fail($sformatf("lane %0d: %0d ingress beats never taken", l, source[l].size()));
    if (reg_queue.size() > 0 || request_active)
      fail("register requests left over");
    $display("%0d register requests, %0d STATUS reads at the edge where MASK_BUSY falls, %0d edges checked quiet in reset",
             requests_done, status_reads_at_fall, quiet_edges_checked);
    if (failures > 0)
      $display("BENCH FAIL: %0d checks failed", failures);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic int unsigned post(bit write, logic [15:0] address, logic [31:0] data = 0, int busy = -1,
                                       bit raw = 0);
    request_t r;
    r.raw = raw;
    r.write = write;
    r.address = address;
    r.data = data;
    r.busy = busy;
    r.id = next_request_id++;
    reg_queue.push_back(r);
    return r.id;
  endfunction

  task automatic wait_request(int unsigned id, output logic [31:0] data);
    int unsigned waited;
    waited = 0;
    while (!reg_result.exists(id)) begin
      step(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register request %0d never completed", id));
        finish_run();
      end
    end
    data = reg_result[id];
  endtask

  task automatic reg_write_wait(logic [15:0] address, logic [31:0] data, int busy = -1);
    logic [31:0] ignored;
    wait_request(post(1, address, data, busy), ignored);
  endtask

  task automatic reg_read_wait(logic [15:0] address, output logic [31:0] data);
    wait_request(post(0, address), data);
  endtask

  task automatic read_status(output logic [31:0] data);
    reg_read_wait(AddrStatus, data);
  endtask

  task automatic check_errors();
    logic [31:0] data;
    reg_read_wait(AddrError, data);
    $display("cycle %0d: ERROR reads %h", cycle, data);
  endtask

  task automatic program_table(int unsigned lengths[$], int unsigned passes, int unsigned first_start = 0);
    int unsigned start;
    start = first_start;
    foreach (lengths[s]) begin
      void'(post(1, AddrSegment + 16'(4 * s), {3'd0, 17'(start), 12'(lengths[s])}));
      start += lengths[s];
    end
    void'(post(1, AddrBatch, {18'd0, 6'(passes), 1'b0, 7'(lengths.size())}));
    wait_queue();
  endtask

  task automatic wait_queue();
    while (reg_queue.size() > 0 || request_active)
      step(1);
  endtask

  // START, then the memory system sends the batch on every lane
  task automatic start_batch();
    int unsigned lengths[$];
    int started_before;
    started_before = start_exec;
    reg_write_wait(AddrControl, 1);
    if (start_exec == started_before) begin
      fail("START was not taken");
      return;
    end
    for (int s = 0; s < model.batch_segments; s++)
      lengths.push_back(model.seg_length[s]);
    for (int l = 0; l < num_slices; l++)
      source[l].append_batch(lengths, model.batch_passes, rng);
  endtask

  task automatic wait_batch(string what, int unsigned limit = 60000);
    int unsigned waited;
    waited = 0;
    while (batch_running || !model.idle()) begin
      step(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish: %s", what, model.outstanding()));
        finish_run();
      end
    end
    step(4);
  endtask

  // both walkers idle as STATUS shows them, polled back to back
  task automatic wait_status_idle();
    logic [31:0] value;
    int unsigned polls;
    polls = 0;
    do begin
      read_status(value);
      polls++;
      if (polls > 20000) begin
        fail("STATUS stays busy");
        finish_run();
      end
    end while (value[1:0] != 0);
  endtask

  task automatic run_batch(int unsigned lengths[$], int unsigned passes, string what);
    program_table(lengths, passes);
    start_batch();
    wait_batch(what);
  endtask

  // rst_n is asynchronous: it falls and rises at a fraction of the period after a falling edge, kept
  // away from 0.5, where the rising edge lies
  task automatic assert_reset(real phase);
    @(negedge clk);
    #($rtoi(phase * period_ns * 1000.0) * 1ps);
    rst_n = 0;
  endtask

  task automatic release_reset(real cycles);
    #($rtoi(cycles * period_ns * 1000.0) * 1ps);
    rst_n = 1;
  endtask

  task automatic wait_reset_done();
    while (in_reset || release_edge < 5)
      step(1);
  endtask

  // every lane's ready falls at E4 and rises on one edge, no earlier than R4
  task automatic check_ready_edges(string what);
    while (release_edge < 12)
      step(1);
    for (int l = 0; l < num_slices; l++) begin
      if (!ready_at_reset[l])
        fail($sformatf("%s: lane %0d ready was low when rst_n fell", what, l));
      else if (ready_fall[l] != 5)
        fail($sformatf("%s: lane %0d ready fell at edge E%0d, expected E4", what, l, ready_fall[l] - 1));
      if (ready_rise[l] < 0)
        fail($sformatf("%s: lane %0d ready still low at edge R11", what, l));
      else if (ready_rise[l] < 5)
        fail($sformatf("%s: lane %0d ready rose at edge R%0d, before the first cycle after reset ended", what, l,
                       ready_rise[l] - 1));
      if (ready_rise[l] != ready_rise[0])
        fail($sformatf("%s: lane %0d ready rose at edge R%0d, lane 0 at R%0d", what, l, ready_rise[l] - 1,
                       ready_rise[0] - 1));
    end
    $display("cycle %0d: %s: ready fell at E%0d and rose at R%0d on every lane", cycle, what, ready_fall[0] - 1,
             ready_rise[0] - 1);
  endtask

  // every described tile and every mask sent, beats with no tile left waiting
  task automatic wait_tiles(string what, int unsigned limit = 60000);
    int unsigned waited;
    waited = 0;
    while (batch_running || model.masks.size() > 0) begin
      step(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish: %s", what, model.outstanding()));
        finish_run();
      end
    end
    step(4);
  endtask

  function automatic void random_lengths(ref int unsigned lengths[$], input int unsigned count, int unsigned low,
                                         int unsigned high);
    lengths.delete();
    repeat (count)
      lengths.push_back(rng.range(low, high));
  endfunction

  task automatic run_workload();
    int unsigned lengths[$];
    int unsigned passes;
    real rate;
    real lowest;
    int unsigned lowest_lane;

    // three 128-element heads are 24 streams of 16 elements
    passes = passes_for(24, num_slices);
    random_lengths(lengths, 10, 1, 512);
    $display("lengths %s, %0d passes on %0d slices", join_lengths(lengths), passes, num_slices);
    program_table(lengths, passes, rng.range(0, 5000));
    measuring = 1;
    mask_measuring = 1;
    start_batch();
    wait_batch("workload", 150000);
    measuring = 0;
    mask_measuring = 0;
    check_errors();

    lowest = 2.0;
    for (int l = 0; l < num_slices; l++) begin
      rate = real'(measured_beats[l]) / real'(last_beat_cycle[l] - first_beat_cycle[l] + 1);
      $display("lane %0d: %0d beats in cycles %0d to %0d, %0.4f per cycle", l, measured_beats[l], first_beat_cycle[l],
               last_beat_cycle[l], rate);
      if (rate < lowest) begin
        lowest = rate;
        lowest_lane = l;
      end
    end
    $display("FIGURE beats_per_cycle %0.4f", lowest);
    $display("FIGURE mask_idle_cycles %0d", mask_idle_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (lowest < 0.94)
      $display("beats_per_cycle %0.4f on lane %0d is below the specified 0.94", lowest, lowest_lane);
    if (mask_idle_at_change > 0)
      fail($sformatf("mask stream idle for %0d cycles at a segment or pass change", mask_idle_at_change));
  endtask

  task automatic run_resets();
    int unsigned lengths[$];
    logic [31:0] value;

    // mid-traffic, then START, a beat and credits in the first cycle after reset
    random_lengths(lengths, 4, 50, 300);
    program_table(lengths, 2, 100);
    start_batch();
    step(900);
    assert_reset(0.3);
    step(1);
    void'(post(1, AddrControl, 1));
    for (int l = 0; l < num_slices; l++)
      source[l].append_batch('{1}, 1, rng);
    credit_first_cycle_lane = num_slices - 1;
    credit_last_reset_cycle_lane = num_slices - 2;
    mask_credit_first_cycle = 1;
    release_reset(4);
    wait_reset_done();
    wait_batch("batch started in the first cycle after reset");
    step(40);
    check_errors();
    reg_read_wait(AddrBatch, value);
    reg_read_wait(AddrSegment, value);
    reg_read_wait(AddrSegment + 16'(4 * 63), value);

    // reset with every operand buffer and the mask consumer full
    for (int l = 0; l < num_slices; l++)
      sink[l].hold = 1;
    mask_sink.hold = 1;
    program_table('{400, 200}, 1);
    start_batch();
    step(600);
    for (int l = 0; l < num_slices; l++)
      if (sink[l].fill != CreditDepth)
        fail($sformatf("lane %0d: operand buffer holds %0d beats before reset, expected 16", l, sink[l].fill));
    if (mask_sink.fill != CreditDepth)
      fail($sformatf("mask consumer holds %0d masks before reset, expected 16", mask_sink.fill));
    assert_reset(0.7);
    release_reset(4);
    wait_reset_done();
    check_errors();
    random_lengths(lengths, 3, 1, 200);
    run_batch(lengths, 1, "batch after a reset with full buffers");
    check_errors();

    // reset during a register request, longer than the minimum
    program_table('{64}, 1);
    start_batch();
    step(100);
    void'(post(0, AddrBatch));
    step(1);
    assert_reset(0.2);
    release_reset(9);
    wait_reset_done();
    read_status(value);
    check_errors();
    run_batch('{5, 27}, 1, "batch after a long reset");
    check_errors();

    // idle block, rst_n moved at several phases between edges and register reads around the reset
    for (int i = 0; i < 6; i++) begin
      real phase;
      real length;
      phase = (i < 3) ? 0.1 + 0.15 * i : 0.6 + 0.15 * (i - 3);
      length = (i % 2) ? 4.0 : 4.0 + 0.1 * (i + 2);
      repeat (6)
        void'(post(0, AddrStatus));
      step(3 + 2 * i);
      assert_reset(phase);
      release_reset(length);
      wait_reset_done();
      check_ready_edges($sformatf("reset at phase %0.2f, %0.1f cycles long", phase, length));
      wait_queue();
    end
    run_batch('{18}, 1, "batch after the idle resets");
    check_errors();
  endtask

  task automatic run_shapes();
    int unsigned lengths[$];

    run_batch('{1}, 1, "length 1");
    run_batch('{2048}, 1, "length 2048");

    random_lengths(lengths, 64, 1, 20);
    run_batch(lengths, 1, "64 segments");

    // packed starts off the tile grid, segments back to back
    program_table('{16, 17, 15, 32, 1, 31, 33, 2, 48}, 2, 7);
    start_batch();
    wait_batch("back-to-back segments");

    // 20 tiles, then the next batch as soon as STATUS shows both walkers idle
    program_table('{80, 80}, 1, 3);
    start_batch();
    wait_status_idle();
    program_table('{1, 300, 9}, 1, 333);
    start_batch();
    wait_status_idle();
    program_table('{16 * 8}, 1);
    start_batch();
    wait_batch("batches back to back");

    // every pass number
    run_batch('{1, 33}, 32, "32 passes");
    check_errors();
  endtask

  task automatic run_flow();
    int unsigned lengths[$];
    logic [31:0] value;

    // every egress and mask credit held for a long time
    for (int l = 0; l < num_slices; l++)
      sink[l].hold = 1;
    mask_sink.hold = 1;
    program_table('{600, 100}, 1);
    start_batch();
    step(2000);
    for (int l = 0; l < num_slices; l++)
      if (beats_accepted[l] > 32 * TileRows + 3)
        fail($sformatf("lane %0d took %0d beats with egress credits held", l, beats_accepted[l]));
      else if (beats_accepted[l] < 32 * TileRows)
        fail($sformatf("lane %0d took %0d beats with egress credits held, fewer than both halves hold", l,
                       beats_accepted[l]));
    if (mask_sink.fill != CreditDepth)
      fail($sformatf("%0d masks outstanding with mask credits held, expected 16", mask_sink.fill));
    for (int l = 0; l < num_slices; l++)
      sink[l].hold = 0;
    mask_sink.hold = 0;
    wait_batch("credits held");

    // one lane paused after its first tile, which fills the descriptor queue of its slice
    pause_after[3] = beats_accepted[3] + 16;
    mapper_held = 1;
    program_table('{200, 100, 60}, 1);
    start_batch();
    step(2500);
    read_status(value);
    if (value[0] !== 1'b1)
      fail("MAPPER_BUSY fell while one lane is paused");
    for (int l = 0; l < num_slices; l++)
      if (l != 3 && source[l].size() == 0)
        fail($sformatf("lane %0d finished its batch while lane 3 is paused", l));
    pause_after[3] = -1;
    mapper_held = 0;
    wait_batch("one lane paused");

    // random gaps on every stream
    gap_percent = 25;
    credit_delay_percent = 40;
    random_lengths(lengths, 8, 1, 160);
    run_batch(lengths, 2, "random gaps");
    gap_percent = 0;
    credit_delay_percent = 0;
    check_errors();

    // one credit too many on lane 2 and on the mask stream
    sink[2].extra = 1;
    mask_sink.extra = 1;
    step(20);
    check_errors();
    for (int l = 0; l < num_slices; l++)
      sink[l].hold = 1;
    mask_sink.hold = 1;
    program_table('{300}, 1);
    start_batch();
    step(600);
    if (sink[2].fill != CreditDepth)
      fail($sformatf("lane 2: %0d beats outstanding after an extra credit, expected 16", sink[2].fill));
    if (mask_sink.fill != CreditDepth)
      fail($sformatf("%0d masks outstanding after an extra credit, expected 16", mask_sink.fill));
    for (int l = 0; l < num_slices; l++)
      sink[l].hold = 0;
    mask_sink.hold = 0;
    wait_batch("after extra credits");
    check_errors();

    // MASK_CREDIT clears by W1C, SLICE stays
    reg_write_wait(AddrError, 32'hFFFF_FFFF);
    check_errors();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] entry[TableEntries];
    int unsigned lengths[$];
    logic [15:0] unmapped[8] = '{16'h0010, 16'h0014, 16'h00FC, 16'h0100, 16'h03FC, 16'h0500, 16'h0800, 16'hFFFC};

    // reset values and unmapped addresses
    read_status(value);
    check_errors();
    reg_read_wait(AddrBatch, value);
    reg_read_wait(AddrControl, value);
    foreach (entry[i])
      void'(post(0, AddrSegment + 16'(4 * i)));
    foreach (unmapped[i])
      void'(post(0, unmapped[i]));
    wait_queue();

    // table and BATCH written and read back, unlisted bits ignored
    foreach (entry[i]) begin
      entry[i] = jitter.next();
      entry[i][11:0] = rng.range(1, 2048);
      void'(post(1, AddrSegment + 16'(4 * i), entry[i]));
    end
    foreach (entry[i])
      void'(post(0, AddrSegment + 16'(4 * i)));
    void'(post(1, AddrBatch, 32'hFFFF_A005));
    void'(post(0, AddrBatch));
    wait_queue();

    // unmapped writes, byte offsets, read-only STATUS
    void'(post(1, 16'h0010, 32'hFFFF_FFFF));
    void'(post(1, 16'h0500, 32'h0000_0003));
    void'(post(1, 16'hFFFC, 32'hFFFF_FFFF));
    void'(post(1, AddrStatus, 32'hFFFF_FFFF));
    void'(post(1, AddrSegment + 16'h0007, 32'h0003_0011));
    void'(post(0, AddrSegment + 16'h0004));
    void'(post(0, AddrSegment + 16'h0006));
    void'(post(1, AddrBatch + 16'h0001, 32'h0000_0203));
    void'(post(0, AddrBatch + 16'h0003));
    void'(post(0, AddrStatus));
    void'(post(0, 16'h0010));
    void'(post(0, 16'h0500));
    wait_queue();

    // values out of range are refused
    void'(post(1, AddrBatch, 32'h0000_0100));
    void'(post(1, AddrBatch, 32'h0000_0141));
    void'(post(1, AddrBatch, 32'h0000_0000 | (1 << 0)));
    void'(post(1, AddrBatch, 32'h0000_2101));
    void'(post(1, AddrBatch, 32'h0000_3F40));
    void'(post(1, AddrBatch, 32'h0000_207F));
    void'(post(0, AddrBatch));
    void'(post(1, AddrSegment + 16'h0008, 32'h0001_2000));
    void'(post(1, AddrSegment + 16'h0008, 32'h0001_2801));
    void'(post(1, AddrSegment + 16'h0008, 32'h0001_2FFF));
    void'(post(1, AddrSegment + 16'h0008, 32'h0001_2800));
    void'(post(0, AddrSegment + 16'h0008));
    void'(post(0, AddrError));
    wait_queue();

    // W1C: a zero leaves the bits, each one clears its own bit
    reg_write_wait(AddrError, 32'h0000_0000);
    check_errors();
    reg_write_wait(AddrError, 32'h0000_0100);
    check_errors();
    void'(post(1, AddrBatch, 32'h0000_0000));
    void'(post(1, AddrControl, 32'h0000_0000));
    void'(post(0, AddrError));
    void'(post(1, AddrError, 32'h0000_0200));
    void'(post(0, AddrError));
    void'(post(1, AddrError, 32'h0000_1F00));
    void'(post(0, AddrError));
    wait_queue();

    // refusal while only the mapper is busy: many one-tile segments, ingress held
    lengths.delete();
    repeat (40)
      lengths.push_back(16);
    program_table(lengths, 1);
    ingress_hold = '1;
    mapper_held = 1;
    start_batch();
    do
      read_status(value);
    while (value[1]);
    if (value[0] !== 1'b1)
      fail("MAPPER_BUSY low with ingress held");
    refused_requests();
    ingress_hold = '0;
    mapper_held = 0;
    wait_batch("mapper busy batch");
    reg_write_wait(AddrError, 32'h0000_1F00);

    // refusal while only the mask generator is busy: one long segment, mask credits held after 16
    program_table('{512}, 1);
    mask_sink.hold = 1;
    start_batch();
    while (!model.lane_idle(0) || egress_end < 0)
      step(1);
    read_status(value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("STATUS busy bits %b with masks held after the last descriptor, expected 10", value[1:0]));
    refused_requests();
    mask_sink.hold = 0;
    wait_batch("mask busy batch");
    reg_write_wait(AddrError, 32'h0000_1F00);

    // STATUS polled back to back while the last mask goes out, at every phase of the polling
    for (int phase = 0; phase < 9; phase++) begin
      program_table('{rng.range(49, 80), rng.range(49, 80)}, 1);
      mask_sink.hold = 1;
      start_batch();
      step(40);
      repeat (40)
        void'(post(0, AddrStatus));
      step(10 + phase);
      mask_sink.hold = 0;
      wait_queue();
      wait_batch("status polling");
    end

    // a clearing write in the cycle of a new MASK_CREDIT event leaves the bit set
    for (int offset = -6; offset <= 1; offset++)
      clear_against_event(offset);

    // TABLE_GAP, and none for a gap past SEGMENTS
    program_table('{20, 30, 40}, 1, 9);
    void'(post(1, AddrSegment + 16'(4 * 3), {3'd0, 17'd5000, 12'd7}));
    wait_queue();
    start_batch();
    wait_batch("table without a gap");
    check_errors();
    void'(post(1, AddrSegment + 16'(4 * 2), {3'd0, 17'd61, 12'd40}));
    wait_queue();
    start_batch();
    wait_batch("table with a gap");
    check_errors();
    reg_write_wait(AddrError, 32'h0000_1000);
    check_errors();
  endtask

  // every table bit, each refused LENGTH alone, TABLE_GAP on every START bit, extra credits
  task automatic run_limits();
    logic [11:0] refused_lengths[7] = '{12'h000, 12'h801, 12'h802, 12'h900, 12'hA00, 12'hC00, 12'hFFF};
    int unsigned low;

    // every bit of every entry at 0 and at 1
    for (int i = 0; i < TableEntries; i++)
      void'(post(1, AddrSegment + 16'(4 * i), {3'd0, 17'h1_FFFF, 12'h7FF}));
    repeat (2)
      for (int i = 0; i < TableEntries; i++)
        void'(post(0, AddrSegment + 16'(4 * i)));
    for (int i = 0; i < TableEntries; i++)
      void'(post(1, AddrSegment + 16'(4 * i), {3'd0, 17'h0_0000, 12'h800}));
    repeat (2)
      for (int i = 0; i < TableEntries; i++)
        void'(post(0, AddrSegment + 16'(4 * i)));
    wait_queue();

    // each refused write alone, with its flag and the entry read back
    void'(post(1, AddrSegment + 16'(4 * 9), {3'd0, 17'h0_A5A5, 12'h123}));
    foreach (refused_lengths[i]) begin
      void'(post(1, AddrSegment + 16'(4 * 9), {3'd0, 17'h1_5A5A, refused_lengths[i]}));
      void'(post(0, AddrSegment + 16'(4 * 9)));
      void'(post(0, AddrError));
      void'(post(1, AddrError, 32'h0000_0100));
      void'(post(0, AddrError));
    end
    wait_queue();

    // packed pairs whose end carries into START bit b, and pairs that miss only in bit b
    for (int b = 0; b < 17; b++) begin
      low = (1 << b) - 1;
      program_table('{1, 1}, 1, low);
      start_batch();
      wait_batch($sformatf("packed across START bit %0d", b));
      check_errors();
      low = 17'h1_5555 & ~(1 << b);
      program_table('{1, 1}, 1, low);
      void'(post(1, AddrSegment + 16'(4 * 1), {3'd0, 17'((low + 1) ^ (1 << b)), 12'd1}));
      wait_queue();
      start_batch();
      wait_batch($sformatf("gap in START bit %0d", b));
      check_errors();
      reg_write_wait(AddrError, 32'h0000_1000);
    end

    // a segment that ends past 17 bits leaves a gap to any START
    program_table('{16, 3}, 1, 17'h1_FFF0);
    start_batch();
    wait_batch("end past 17 bits");
    check_errors();
    reg_write_wait(AddrError, 32'h0000_1000);
    check_errors();

    // one extra egress credit on every lane
    for (int l = 0; l < num_slices; l++)
      sink[l].extra = 1;
    step(50);
    check_errors();
    run_batch('{40}, 1, "batch after extra credits on every lane");
    check_errors();
  endtask

  // writes, START and reads that meet a busy walker
  task automatic refused_requests();
    void'(post(1, AddrSegment, 32'h0000_1005));
    void'(post(1, AddrSegment + 16'(4 * 63), 32'h0000_1005));
    void'(post(1, AddrBatch, 32'h0000_0101));
    void'(post(1, AddrControl, 32'h0000_0001));
    void'(post(0, AddrSegment));
    void'(post(0, AddrBatch));
    void'(post(0, AddrError));
    wait_queue();
    reg_write_wait(AddrError, 32'h0000_0300);
    check_errors();
    void'(post(1, AddrControl, 32'h0000_0001));
    void'(post(0, AddrError));
    wait_queue();
  endtask

  // extra mask credit placed against the execution cycle of a W1C write of MASK_CREDIT: the pulse in cycle
  // x - 1 + offset is counted at the edge that ends cycle x + offset, and the write takes effect at the edge
  // that ends cycle x
  task automatic clear_against_event(int offset);
    logic [31:0] value;
    int unsigned id;
    int post_cycle;

    wait_queue();
    post_cycle = cycle + 8;
    while (cycle < post_cycle) begin
      if (cycle == post_cycle + offset)
        mask_sink.extra = 1;
      step(1);
    end

    // posted in cycle C, the request is driven at the next edge and executes in cycle C + 3
    id = post(1, AddrError, 32'h0000_0400, 0);
    while (cycle <= post_cycle + offset) begin
      if (cycle == post_cycle + offset)
        mask_sink.extra = 1;
      step(1);
    end
    wait_request(id, value);
    step(12);
    wait_request(post(0, AddrError, 0, -1, 1), value);
    if (offset >= 0 && value[ErrorMaskCredit] !== 1'b1)
      fail($sformatf("extra mask credit %0d cycles from the clearing write: MASK_CREDIT is %b, expected 1", offset,
                     value[ErrorMaskCredit]));
    if (offset <= -5 && value[ErrorMaskCredit] !== 1'b0)
      fail($sformatf("extra mask credit %0d cycles before the clearing write: MASK_CREDIT is %b, expected 0", offset,
                     value[ErrorMaskCredit]));
    $display("extra mask credit at offset %0d: MASK_CREDIT reads %b after the clearing write", offset,
             value[ErrorMaskCredit]);
    model.error_flags[ErrorMaskCredit] = value[ErrorMaskCredit];
    reg_write_wait(AddrError, 32'h0000_0400);
  endtask

  task automatic run_errors();
    logic [23:0] fields[6];

    fields[0] = 24'h00_0001;
    fields[1] = 24'h00_0040;
    fields[2] = 24'h02_0000;
    fields[3] = 24'h40_0000;
    fields[4] = 24'h80_0000;
    fields[5] = 24'h80_0000;
    program_table('{40, 21}, 2);
    for (int l = 0; l < 6 && l < num_slices; l++) begin
      corrupt_mask[l] = fields[l];
      corrupt_at[l] = (l == 5) ? 39 : 20 + 7 * l;
    end
    start_batch();
    wait_batch("sideband errors");
    step(40);
    for (int l = 0; l < 6 && l < num_slices; l++)
      if (!model.slice_error[l])
        fail($sformatf("lane %0d: corruption did not make a mismatch", l));
    check_errors();

    // the slice bits are read only
    reg_write_wait(AddrError, 32'h0000_00FF);
    check_errors();
    run_batch('{7}, 1, "batch after sideband errors");
    check_errors();

    // the source of the last lane is not reset and offers its old beat after a reset in mid-batch
    stale_error_case(num_slices - 1);
  endtask

  task automatic stale_error_case(int unsigned lane);
    for (int l = 0; l < num_slices; l++)
      sink[l].hold = 1;
    mask_sink.hold = 1;
    program_table('{600}, 1);
    start_batch();
    step(900);
    if (!(ingress_valid_q[lane] && !ingress_ready[lane]))
      fail($sformatf("lane %0d is not stalled with a beat offered before the reset", lane));
    stale_lanes[lane] = 1;
    assert_reset(0.4);
    release_reset(4);
    wait_reset_done();
    stale_lanes = '0;
    if (beats_accepted[lane] + source[lane].size() != 1)
      fail($sformatf("lane %0d: %0d beats kept by the source that ignores reset, expected 1", lane,
                     beats_accepted[lane] + source[lane].size()));

    program_table('{40, 21}, 1);
    start_batch();
    wait_tiles("batch after a stale beat");
    step(40);
    if (!model.slice_error[lane])
      fail($sformatf("lane %0d: the old beat agrees with the first row of the batch", lane));
    check_errors();

    // the beat left over has no tile, and only a reset removes it
    assert_reset(0.6);
    release_reset(4);
    wait_reset_done();
    check_errors();
    run_batch('{9}, 1, "batch after the stale beat");
    check_errors();
  endtask

  // seeded mix of tables, stalls on every stream and a reset in mid-traffic
  task automatic run_random();
    int unsigned lengths[$];

    for (int batch = 0; batch < 8; batch++) begin
      gap_percent = rng.below(4) * 15;
      credit_delay_percent = rng.below(4) * 20;
      random_lengths(lengths, rng.range(1, 8), 1, rng.below(2) ? 48 : 200);
      program_table(lengths, rng.range(1, 2), rng.range(0, 100000));
      start_batch();
      if (batch == 4) begin
        step(rng.range(50, 600));
        assert_reset(0.05 + real'(rng.below(9)) / 10.0);
        release_reset(4);
        wait_reset_done();
      end else begin
        wait_status_idle();
        if (rng.below(2))
          wait_batch($sformatf("random batch %0d", batch));
      end
    end
    wait_batch("random batches");
    gap_percent = 0;
    credit_delay_percent = 0;
    check_errors();
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt_beat=%d", corrupt_expected));
    model = new(Lanes);
    rng = new(seed);
    jitter = new(seed + 1000);
    for (int l = 0; l < Lanes; l++) begin
      source[l] = new();
      sink[l] = new();
    end
    mask_sink = new();
    partners_reset();

    // power-on reset, from the first edge
    rst_n = 0;
    step(8);
    #(100ps);
    rst_n = 1;
    wait_reset_done();
    read_status(value);
    model.num_lanes = num_slices;

    case (test)
      "workload": run_workload();
      "resets": run_resets();
      "shapes": run_shapes();
      "flow": run_flow();
      "limits": run_limits();
      "registers": run_registers();
      "errors": run_errors();
      "random": run_random();
      default: fail({"unknown test ", test});
    endcase
    wait_queue();
    finish_run();
  end

endmodule
