module albula_dmr_tb;

  import dmr_reference_pkg::*;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic [29:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_line_start = 1'b0;
  logic        pix_in_frame_start = 1'b0;
  logic [35:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_line_start;
  logic        pix_out_frame_start;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  albula_dmr dut (.*);

  localparam int LATENCY = 13;
  localparam int MAX_ERRORS = 20;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  real         period_ns = 0.888889;
  real         high_ns;
  real         low_ns;
  longint      cycle = 0;
  int          axi_parity = -1;
  int          errors = 0;
  string       test_name = "vectors";
  int unsigned seed = 1;
  dmr_reference model;

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0 - 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d time %0t: %s", cycle, $time, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // outputs as the receiver samples them at the next rising edge

  logic [35:0] seen_data;
  logic        seen_valid;
  logic        seen_line_start;
  logic        seen_frame_start;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  always @(negedge clk) begin
    seen_data = pix_out_data;
    seen_valid = pix_out_valid;
    seen_line_start = pix_out_line_start;
    seen_frame_start = pix_out_frame_start;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
  end

  // scoreboard state

  typedef struct {
    longint      cycle;
    logic [35:0] corrected;
    logic [35:0] plain;
    logic        line_start;
    logic        frame_start;
    bit          may_end;
  } expected_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    longint      cycle_w;
    longint      cycle_accept;
    logic [1:0]  resp;
    int          reset_state;
    bit [127:0]  word_if_done;
  } write_t;

  typedef struct {
    logic [15:0] address;
    longint      cycle_accept;
    logic [31:0] value;
    logic [1:0]  resp;
    int          reset_state;
    longint      assert_edge;
    bit          after_write;
  } read_t;

  expected_t   expected [$];
  logic [37:0] vector_expected [$];
  bit          vector_active = 0;
  bit          verbose = 0;
  int          latency_min = 1 << 30;
  int          latency_max = 0;
  longint      outputs_seen = 0;
  bit          outputs_armed = 0;
  bit          window_open = 0;
  bit          window_ended = 0;
  longint      last_pixel_cycle = -1000;

  bit [15:0]   core_reset_history = '1;
  bit [3:0]    axi_reset_history = '1;
  bit          axi_tracking = 0;
  logic [15:0] aw_queue [$];
  logic [31:0] w_queue [$];
  longint      w_cycles [$];
  write_t      writes [$];
  read_t       reads [$];
  longint      meets_frame_cycle = -1;
  longint      rvalid_rise = -1;
  int          reset_writes [2][2];
  int          after_write_reads = 0;
  int          correcting_checks = 0;
  int          reset_reads [2][2];
  bit          rvalid_before = 0;
  bit          status_write_open = 0;
  bit          alt_valid = 0;
  logic [15:0] alt_address;
  bit [127:0]  alt_word;

  // saturated input windows for the workload figures
  longint      run_start = 0;
  longint      run_length = 0;
  longint      best_start = 0;
  longint      best_length = 0;
  bit          log_outputs = 0;
  bit          output_log [$];
  longint      log_first_cycle = 0;

  function automatic bit is_axi_edge(longint edge_number);
    return axi_parity >= 0 && (edge_number % 2) == longint'(axi_parity);
  endfunction

  // clk edges from the first sample of rst_n to the early and the core reset taps
  function automatic int early_lag();
    return scan_mode === 1'b1 ? 0 : 2;
  endfunction

  function automatic int core_lag();
    return scan_mode === 1'b1 ? 0 : 5;
  endfunction

  function automatic bit is_memory(logic [15:0] address);
    return dmr_reference::is_grid(address) || dmr_reference::is_exception(address);
  endfunction

  function automatic bit is_status(logic [15:0] address);
    return {address[15:2], 2'b00} == ADDR_STATUS;
  endfunction

  // output check

  function automatic void check_outputs();
    expected_t entry;
    logic [35:0] want;
    int latency;
    if (seen_valid !== 1'b1) begin
      if (seen_valid !== 1'b0 || seen_data !== '0 || seen_line_start !== 1'b0 || seen_frame_start !== 1'b0)
        fail($sformatf("output not zero while pix_out_valid is low: valid %b data %h line %b frame %b",
                       seen_valid, seen_data, seen_line_start, seen_frame_start));
      while (expected.size() > 0 && expected[0].cycle + LATENCY <= cycle) begin
        fail($sformatf("no output for the pixel sampled at cycle %0d (expected %h)",
                       expected[0].cycle, expected[0].corrected));
        void'(expected.pop_front());
      end
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("output %h with no pixel in flight", seen_data));
      return;
    end
    entry = expected.pop_front();
    outputs_seen++;
    latency = int'(cycle - entry.cycle);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("latency %0d for the pixel sampled at cycle %0d", latency, entry.cycle));
    want = entry.corrected;
    if (entry.may_end) begin
      if (window_ended)
        want = entry.plain;
      else if (seen_data === entry.plain && entry.plain != entry.corrected) begin
        window_ended = 1;
        want = entry.plain;
      end
    end
    if (seen_data !== want || seen_line_start !== entry.line_start || seen_frame_start !== entry.frame_start)
      fail($sformatf("pixel sampled at cycle %0d: got data %h line %b frame %b, expected %h line %b frame %b (uncorrected %h)",
                     entry.cycle, seen_data, seen_line_start, seen_frame_start, want, entry.line_start,
                     entry.frame_start, entry.plain));
    if (vector_active) begin
      if (vector_expected.size() == 0)
        fail("more outputs than the reference vectors hold");
      else if ({seen_frame_start, seen_line_start, seen_data} !== vector_expected[0])
        fail($sformatf("reference vector %0d: got %h, expected %h", outputs_seen,
                       {seen_frame_start, seen_line_start, seen_data}, vector_expected[0]));
      if (vector_expected.size() > 0)
        void'(vector_expected.pop_front());
    end
  endfunction

  // input side

  function automatic void take_pixel();
    expected_t entry;
    bit corrected;
    logic [35:0] result;
    if (pix_in_frame_start) begin
      foreach (writes[i])
        if (writes[i].reset_state == 0 && model.write_meets_frame(writes[i].address, writes[i].data))
          fail($sformatf("stimulus: frame start at cycle %0d meets a write to %h in flight", cycle, writes[i].address));
      if (w_queue.size() > 0)
        fail($sformatf("stimulus: frame start at cycle %0d meets a write whose address is not yet accepted", cycle));
      if (meets_frame_cycle == cycle)
        fail($sformatf("stimulus: frame start at cycle %0d in the cycle of a write response", cycle));
    end
    corrected = model.pixel(cycle, pix_in_data, pix_in_frame_start, pix_in_line_start, result);
    if (verbose && pix_in_frame_start)
      $display("cycle %0d: frame start, %s, width %0d height %0d count %0d", cycle,
               model.frame_corrected ? "corrected" : "uncorrected", model.width, model.height, model.count);
    if (model.problem != "") begin
      fail({"stimulus: ", model.problem});
      model.problem = "";
    end
    entry.cycle = cycle;
    entry.corrected = result;
    entry.plain = dmr_reference::plain(pix_in_data);
    entry.line_start = pix_in_line_start;
    entry.frame_start = pix_in_frame_start;
    entry.may_end = window_open && corrected;
    expected.push_back(entry);
    last_pixel_cycle = cycle;
  endfunction

  // bus monitor

  function automatic void drop_outstanding();
    foreach (writes[i])
      if (is_memory(writes[i].address) && writes[i].address[3:2] == 2'd3 && !model.locked()) begin
        alt_valid = 1;
        alt_address = writes[i].address;
        alt_word = model.staging;
        alt_word[127:96] = writes[i].data;
      end
    aw_queue.delete();
    w_queue.delete();
    w_cycles.delete();
    writes.delete();
    reads.delete();
    window_open = 0;
    status_write_open = 0;
  endfunction

  // the AXI side has seen the early reset at this edge
  function automatic void mark_outstanding();
    foreach (writes[i]) begin
      if (writes[i].reset_state != 0)
        continue;
      if (writes[i].cycle_accept < cycle) begin
        writes[i].reset_state = 1;
        if (writes[i].resp == OKAY)
          model.write_word(writes[i].address, writes[i].data, writes[i].cycle_w, cycle);
      end else begin
        writes[i].reset_state = 2;
        if (writes[i].resp == OKAY && is_memory(writes[i].address) && writes[i].address[3:2] == 2'd3) begin
          writes[i].word_if_done = model.staging;
          writes[i].word_if_done[127:96] = writes[i].data;
          alt_valid = 1;
          alt_address = writes[i].address;
          alt_word = writes[i].word_if_done;
        end
      end
    end
    foreach (reads[i])
      if (reads[i].reset_state == 0) begin
        reads[i].reset_state = reads[i].cycle_accept < cycle ? 1 : 2;
        reads[i].assert_edge = cycle;
      end
    window_open = 0;
  endfunction

  function automatic void accept_write(logic [15:0] address, logic [31:0] data, longint cycle_w);
    write_t record;
    record.address = address;
    record.data = data;
    record.cycle_w = cycle_w;
    record.cycle_accept = cycle;
    record.resp = model.response(address, 1);
    record.reset_state = 0;
    record.word_if_done = '0;
    writes.push_back(record);
    if (verbose)
      $display("cycle %0d: write %h <= %h accepted, W at %0d", cycle, address, data, cycle_w);
    if ({address[15:2], 2'b00} == ADDR_CTRL && !data[0] && model.enable) begin
      window_open = 1;
      window_ended = 0;
    end
    if (is_status(address))
      status_write_open = 1;
  endfunction

  function automatic void finish_write(logic [1:0] resp);
    write_t record;
    if (writes.size() == 0) begin
      fail($sformatf("write response %b with no write accepted", resp));
      return;
    end
    record = writes.pop_front();
    if (resp !== OKAY && resp !== SLVERR) begin
      fail($sformatf("write to %h answered %b", record.address, resp));
      return;
    end
    if (record.reset_state != 0)
      reset_writes[is_memory(record.address)][resp === SLVERR]++;
    case (record.reset_state)
      0: begin
        record.resp = model.response(record.address, 1);
        if (resp !== record.resp)
          fail($sformatf("write of %h to %h answered %b, expected %b", record.data, record.address, resp, record.resp));
        if (model.write_meets_frame(record.address, record.data))
          meets_frame_cycle = cycle;
        if (resp === OKAY) begin
          model.write_word(record.address, record.data, record.cycle_w, cycle);
          if (alt_valid && is_memory(record.address) && record.address[3:2] == 2'd3
              && record.address[15:4] == alt_address[15:4])
            alt_valid = 0;
        end
      end
      1: begin
        if (record.resp == SLVERR && resp !== SLVERR)
          fail($sformatf("write to %h answered OKAY around a reset, expected SLVERR", record.address));
      end
      default: begin
        if (resp === OKAY && record.resp == SLVERR)
          fail($sformatf("write to %h answered OKAY around a reset, expected SLVERR", record.address));
        if (resp === OKAY && record.resp == OKAY && is_memory(record.address) && record.address[3:2] == 2'd3) begin
          model.set_memory_word(record.address, record.word_if_done);
          alt_valid = 0;
        end
      end
    endcase
    window_open = 0;
    status_write_open = 0;
  endfunction

  function automatic void finish_read(logic [1:0] resp, logic [31:0] data);
    read_t record;
    logic [31:0] now_value;
    logic [31:0] alt_value;
    bit [13:8] sticky_mask;
    int ready_accept;
    int ready_now;
    if (reads.size() == 0) begin
      fail($sformatf("read response %b with no read accepted", resp));
      return;
    end
    record = reads.pop_front();
    if (verbose)
      $display("cycle %0d: read %h answered %b %h, rvalid since %0d, reset state %0d", cycle, record.address, resp,
               data, rvalid_rise, record.reset_state);
    if (resp !== OKAY && resp !== SLVERR) begin
      fail($sformatf("read of %h answered %b", record.address, resp));
      return;
    end
    if (record.reset_state != 0)
      reset_reads[is_memory(record.address)][resp === SLVERR]++;
    if (resp === SLVERR) begin
      if (data !== '0)
        fail($sformatf("read of %h answered SLVERR with data %h", record.address, data));
      if (record.reset_state == 0 && record.resp != SLVERR)
        fail($sformatf("read of %h answered SLVERR, expected OKAY", record.address));
      return;
    end
    if (record.resp != OKAY) begin
      fail($sformatf("read of %h answered OKAY with %h, expected SLVERR", record.address, data));
      return;
    end
    // a read still waiting when the AXI side sees the early reset ends with SLVERR
    if (record.reset_state == 2 || record.reset_state == 1 && rvalid_rise >= record.assert_edge + 4)
      fail($sformatf("read of %h accepted at cycle %0d, outstanding when the reset was seen at cycle %0d, answered OKAY at cycle %0d",
                     record.address, record.cycle_accept, record.assert_edge, rvalid_rise));
    if (is_status(record.address)) begin
      if (record.reset_state != 0)
        return;
      sticky_mask = ~model.sticky_unsure;
      if (last_pixel_cycle + 40 < record.cycle_accept && !status_write_open
          && (data[13:8] & sticky_mask) !== (model.sticky & sticky_mask))
        fail($sformatf("STATUS sticky bits %b, expected %b", data[13:8], model.sticky));
      ready_accept = model.ready_state(record.cycle_accept);
      ready_now = model.ready_state(cycle);
      if (ready_accept == ready_now && ready_now >= 0) begin
        if (data[1] !== ready_now[0])
          fail($sformatf("STATUS.READY %b, expected %0d", data[1], ready_now));
      end else if (data[1] === 1'b1)
        model.observe_ready(1, record.cycle_accept, cycle);
      // CORRECTING is decided inside a frame, away from any change of it
      if (model.frame_open && model.correcting_since + 24 < record.cycle_accept) begin
        correcting_checks++;
        if (data[2] !== model.correcting)
          fail($sformatf("STATUS.CORRECTING %b, expected %b", data[2], model.correcting));
      end
      if (data[31:14] !== '0 || data[7:3] !== '0)
        fail($sformatf("STATUS unused bits set: %h", data));
      return;
    end
    now_value = model.read_word(record.address);
    alt_value = alt_word >> (32 * record.address[3:2]);
    if (record.after_write) begin
      after_write_reads++;
      if (data !== record.value)
        fail($sformatf("read of %h accepted with a write to it gave %h, expected the written %h", record.address,
                       data, record.value));
      return;
    end
    if (data === record.value || is_memory(record.address) && !model.memory_known(record.address))
      return;
    if (record.reset_state == 0 && !is_memory(record.address) && data === now_value)
      return;
    if (is_memory(record.address) && alt_valid && record.address[15:4] == alt_address[15:4] && data === alt_value)
      return;
    fail($sformatf("read of %h gave %h, expected %h", record.address, data, record.value));
  endfunction

  function automatic void axi_step();
    read_t record;
    bit core_side_reset;
    bit write_now;
    logic [15:0] write_address;
    logic [31:0] write_data;
    axi_reset_history = {axi_reset_history[2:0], axi_rst_n};

    // no response while axi_rst_n is low, which the AXI reset rule asks of a slave
    if (!axi_reset_history[0] && !axi_reset_history[1] && (seen_bvalid !== 1'b0 || seen_rvalid !== 1'b0))
      fail($sformatf("BVALID %b or RVALID %b high while axi_rst_n is low", seen_bvalid, seen_rvalid));

    // ready low while a reset is seen at the previous edge
    if (!axi_reset_history[3]) begin
      if (seen_awready !== 1'b0 || seen_wready !== 1'b0 || seen_arready !== 1'b0 || seen_bvalid !== 1'b0
          || seen_rvalid !== 1'b0)
        fail($sformatf("AXI outputs not idle during axi_rst_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                       seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
    end
    if (!core_reset_history[early_lag() + 2] || !core_reset_history[core_lag() + 2]) begin
      if (seen_awready !== 1'b0 || seen_wready !== 1'b0 || seen_arready !== 1'b0)
        fail($sformatf("AXI ready high while rst_n is seen: awready %b wready %b arready %b",
                       seen_awready, seen_wready, seen_arready));
    end

    if (!axi_reset_history[2]) begin
      axi_tracking = 1;
      drop_outstanding();
      return;
    end
    if (!axi_tracking)
      return;

    if (seen_rvalid === 1'b1 && !rvalid_before)
      rvalid_rise = cycle;
    rvalid_before = seen_rvalid === 1'b1 && s_axi_rready !== 1'b1;

    // handshakes at this edge
    if (s_axi_awvalid === 1'b1 && seen_awready === 1'b1)
      aw_queue.push_back(s_axi_awaddr);
    if (s_axi_wvalid === 1'b1 && seen_wready === 1'b1) begin
      w_queue.push_back(s_axi_wdata);
      w_cycles.push_back(cycle);
    end
    write_now = 0;
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      write_address = aw_queue.pop_front();
      write_data = w_queue.pop_front();
      write_now = 1;
      accept_write(write_address, write_data, w_cycles.pop_front());
    end
    if (s_axi_arvalid === 1'b1 && seen_arready === 1'b1) begin
      record.address = s_axi_araddr;
      record.cycle_accept = cycle;
      record.value = model.read_word(s_axi_araddr);
      record.resp = model.response(s_axi_araddr, 0);
      record.reset_state = 0;
      record.assert_edge = 0;
      record.after_write = 0;
      if (verbose)
        $display("cycle %0d: read %h accepted", cycle, s_axi_araddr);
      // a write and a read of one gray node accepted together: the write goes first
      if (write_now && write_address[15:2] == s_axi_araddr[15:2] && s_axi_araddr >= ADDR_NODE
          && s_axi_araddr < ADDR_NODE + 4 * NODES) begin
        record.value = write_data[9:0];
        record.after_write = 1;
      end
      reads.push_back(record);
    end

    core_side_reset = !core_reset_history[early_lag()] || !core_reset_history[core_lag()];
    if (core_side_reset)
      mark_outstanding();

    if (seen_bvalid === 1'b1 && s_axi_bready === 1'b1)
      finish_write(seen_bresp);
    if (seen_rvalid === 1'b1 && s_axi_rready === 1'b1)
      finish_read(seen_rresp, seen_rdata);

    if (writes.size() > 0 && cycle - writes[0].cycle_accept > 1000) begin
      fail($sformatf("write to %h accepted at cycle %0d never answered", writes[0].address, writes[0].cycle_accept));
      void'(writes.pop_front());
    end
    if (reads.size() > 0 && cycle - reads[0].cycle_accept > 1000) begin
      fail($sformatf("read of %h accepted at cycle %0d never answered", reads[0].address, reads[0].cycle_accept));
      void'(reads.pop_front());
    end
  endfunction

  // rising edge of clk

  always @(posedge clk) begin
    cycle++;
    if (axi_parity < 0 && axi_clk === 1'b1)
      axi_parity = int'(cycle % 2);
    core_reset_history = {core_reset_history[14:0], rst_n};

    if (axi_clk === 1'b1)
      axi_step();

    if (log_outputs)
      output_log.push_back(seen_valid === 1'b1);
    if (outputs_armed)
      check_outputs();

    if (pix_in_valid === 1'b1) begin
      if (run_length == 0)
        run_start = cycle;
      run_length++;
      if (run_length > best_length) begin
        best_length = run_length;
        best_start = run_start;
      end
    end else
      run_length = 0;

    if (!core_reset_history[core_lag()]) begin
      expected.delete();
      model.reset();
      outputs_armed = 1;
      window_open = 0;
    end else if (outputs_armed && pix_in_valid === 1'b1)
      take_pixel();
  end

  // bus master

  // wait for the falling clk edge just before a rising axi_clk edge
  task automatic axi_edge();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic wait_edge(longint edge_number);
    while (cycle + 1 < edge_number)
      @(negedge clk);
  endtask

  bit axi_abort = 0;
  int stall_percent = 0;

  function automatic logic response_ready();
    return $urandom_range(99) >= stall_percent;
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp,
                           input int w_lag = 0);
    bit aw_done;
    bit w_done;
    int count;
    aw_done = 0;
    w_done = 0;
    count = 0;
    resp = NO_RESPONSE;
    axi_edge();
    forever begin
      if (axi_abort)
        break;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_awvalid = !aw_done && count >= -w_lag;
      if (!w_done && !s_axi_wvalid)
        s_axi_wstrb = 4'($urandom);
      s_axi_wvalid = !w_done && count >= w_lag;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1;
      if (aw_done && w_done)
        break;
      axi_edge();
      count++;
      if (count > 2000) begin
        fail($sformatf("write to %h never accepted", address));
        break;
      end
    end
    axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!(aw_done && w_done) || axi_abort)
      return;
    count = 0;
    forever begin
      s_axi_bready = response_ready();
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        break;
      axi_edge();
      count++;
      if (axi_abort)
        return;
      if (count > 1000) begin
        fail($sformatf("no response to the write to %h", address));
        return;
      end
    end
    resp = s_axi_bresp;
    axi_edge();
    s_axi_bready = 1'b1;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int count;
    count = 0;
    resp = NO_RESPONSE;
    data = '0;
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1) begin
      axi_edge();
      count++;
      if (axi_abort || count > 2000) begin
        if (!axi_abort)
          fail($sformatf("read of %h never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    axi_edge();
    s_axi_arvalid = 1'b0;
    if (axi_abort)
      return;
    count = 0;
    forever begin
      s_axi_rready = response_ready();
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        break;
      axi_edge();
      count++;
      if (axi_abort)
        return;
      if (count > 1000) begin
        fail($sformatf("no response to the read of %h", address));
        return;
      end
    end
    resp = s_axi_rresp;
    data = s_axi_rdata;
    axi_edge();
    s_axi_rready = 1'b1;
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
  endtask

  task automatic bus_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
  endtask

  task automatic write_memory_word(logic [15:0] base, bit [127:0] word);
    for (int lane = 0; lane < 4; lane++)
      bus_write(base + 16'(4 * lane), word[32 * lane +: 32]);
  endtask

  function automatic logic [15:0] grid_address(int row, int column);
    return ADDR_GRID + 16'(16'h1000 * (row % 6)) + 16'(16 * ((row / 6) * GRID_COLUMNS + column));
  endfunction

  function automatic logic [15:0] exception_address(int entry);
    return ADDR_EXCEPTION + 16'(16 * entry);
  endfunction

  function automatic bit [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // pixel driver

  int special_percent = 0;
  int special_codes [$];

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      pix_in_valid = 1'b0;
      pix_in_data = 30'($urandom);
      pix_in_line_start = 1'($urandom);
      pix_in_frame_start = 1'($urandom);
    end
  endtask

  function automatic logic [29:0] next_pixel();
    logic [29:0] data;
    data = 30'($urandom);
    if (special_percent > 0)
      for (int ch = 0; ch < 3; ch++)
        if ($urandom_range(99) < special_percent)
          data[10 * ch +: 10] = 10'(special_codes[$urandom_range(special_codes.size() - 1)]);
    return data;
  endfunction

  task automatic send_pixel(logic [29:0] data, bit first_of_frame, bit first_of_line);
    @(negedge clk);
    pix_in_valid = 1'b1;
    pix_in_data = data;
    pix_in_frame_start = first_of_frame;
    pix_in_line_start = first_of_line;
  endtask

  // one line; the next line start comes no earlier than line_cycles after this one
  task automatic send_line(int pixels, bit first_of_frame, int line_cycles = 0, int bubble_percent = 0);
    int used;
    used = 0;
    for (int i = 0; i < pixels; i++) begin
      if (i > 0 && bubble_percent > 0 && $urandom_range(99) < bubble_percent) begin
        idle_cycles($urandom_range(1, 3));
        used += 1;
      end
      send_pixel(next_pixel(), i == 0 && first_of_frame, i == 0 && !first_of_frame);
      used++;
    end
    if (used < line_cycles)
      idle_cycles(line_cycles - used);
  endtask

  task automatic send_frame(int pixels, int lines, int line_cycles = 530, int gap = 20, int bubble_percent = 0);
    for (int line = 0; line < lines; line++)
      send_line(pixels, line == 0, line < lines - 1 ? line_cycles : 0, bubble_percent);
    idle_cycles(gap);
  endtask

  // resets

  longint core_release_edge = 0;
  longint axi_release_edge = 0;

  // from a falling clk edge
  task automatic pulse_core_reset(int cycles = 8);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
  endtask

  // from the falling edge before an axi_clk edge
  task automatic pulse_axi_reset(int cycles = 8);
    if (axi_clk !== 1'b0)
      axi_edge();
    axi_abort = 1;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (cycles)
      axi_edge();
    axi_rst_n = 1'b1;
    axi_release_edge = cycle + 1;
    axi_abort = 0;
  endtask

  // first edge at which a handshake may happen after the ready outputs rise again
  function automatic longint first_access_edge();
    longint edge_number;
    longint from_axi;
    edge_number = core_release_edge + core_lag();
    if (!is_axi_edge(edge_number))
      edge_number++;
    from_axi = axi_release_edge + 4;
    if (from_axi > edge_number)
      edge_number = from_axi;
    return edge_number + 2;
  endfunction

  // an access presented in the first axi_clk cycle after the ready outputs rise
  task automatic access_after_reset();
    logic [31:0] data;
    logic [1:0] resp;
    wait_edge(first_access_edge() - 2);
    axi_read(ADDR_CONFIG, data, resp);
    if (resp !== OKAY || data !== NODES)
      fail($sformatf("first access after reset: CONFIG read gave %h resp %b, expected %h resp %b", data, resp, NODES, OKAY));
    axi_read(ADDR_ID, data, resp);
    if (resp !== OKAY || data !== ID_VALUE)
      fail($sformatf("ID read after reset gave %h resp %b, expected %h resp %b", data, resp, ID_VALUE, OKAY));
  endtask

  task automatic randomize_inputs();
    pix_in_valid = 1'($urandom);
    pix_in_data = 30'($urandom);
    pix_in_line_start = 1'($urandom);
    pix_in_frame_start = 1'($urandom);
    s_axi_awaddr = 16'($urandom);
    s_axi_awvalid = 1'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_wvalid = 1'($urandom);
    s_axi_bready = 1'($urandom);
    s_axi_araddr = 16'($urandom);
    s_axi_arvalid = 1'($urandom);
    s_axi_rready = 1'($urandom);
  endtask

  // both resets at their minimum length from whatever state the block starts in
  task automatic start_block();
    int lead;
    lead = $urandom_range(2, 12);
    repeat (lead) begin
      @(negedge clk);
      randomize_inputs();
    end
    fork
      begin
        repeat ($urandom_range(0, 4))
          @(negedge clk);
        pulse_core_reset();
      end
      begin
        repeat ($urandom_range(0, 4))
          @(negedge clk);
        pulse_axi_reset();
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      begin
        repeat (4)
          @(negedge clk);
        idle_cycles(30);
      end
    join
    access_after_reset();
  endtask

  // configuration

  task automatic configure(int width, int height, int count, bit enable);
    bus_write(ADDR_WIDTH, width);
    bus_write(ADDR_HEIGHT, height);
    bus_write(ADDR_COUNT, count);
    bus_write(ADDR_CTRL, {30'b0, 1'b1, enable});
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      bus_read(ADDR_STATUS, status);
      tries++;
    end while (status[1] !== 1'b1 && tries < 300);
    if (status[1] !== 1'b1)
      fail("STATUS.READY never set");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      bus_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] !== 1'b0 && tries < 300);
    if (status[0] !== 1'b0)
      fail("STATUS.BUSY never cleared");
  endtask

  task automatic disable_engine();
    bus_write(ADDR_CTRL, 0);
    wait_idle();
  endtask

  task automatic load_grid(int rows, int columns, int pattern = 0);
    bit [127:0] word;
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < columns; column++) begin
        word = random_word();
        if (pattern == 1)
          for (int i = 0; i < 15; i++)
            word[8 * i +: 8] = column < 4 ? 8'h7f : column < 8 ? 8'h80 : word[8 * i +: 8];
        write_memory_word(grid_address(row, column), word);
      end
  endtask

  task automatic load_exception(int entry, int index);
    bit [127:0] word;
    word = random_word();
    word[127:105] = 23'(index);
    write_memory_word(exception_address(entry), word);
  endtask

  // reference vectors

  logic [47:0]  vector_regs [0:255];
  logic [143:0] vector_memory [0:4095];
  logic [32:0]  vector_stimulus [0:32767];
  logic [37:0]  vector_outputs [0:32767];
  logic [31:0]  vector_status [0:1];

  task automatic run_vectors(string name);
    string base;
    logic [31:0] status;
    logic [32:0] word;
    int count;
    longint first_cycle;
    base = {"tests/cases/", name};
    $readmemh({base, ".regs.hex"}, vector_regs);
    $readmemh({base, ".mem.hex"}, vector_memory);
    $readmemh({base, ".stim.hex"}, vector_stimulus);
    $readmemh({base, ".expect.hex"}, vector_outputs);
    $readmemh({base, ".status.hex"}, vector_status);
    if ($isunknown(vector_regs[0]) || $isunknown(vector_memory[0]) || $isunknown(vector_stimulus[0])
        || $isunknown(vector_outputs[0]) || $isunknown(vector_status[0])) begin
      fail({"cannot read the reference vectors of ", name});
      return;
    end
    $display("case %s: %0d memory words, %0d register writes, %0d cycles, %0d outputs", name,
             vector_memory[0], vector_regs[0], vector_stimulus[0], vector_outputs[0]);
    for (int i = 1; i <= int'(vector_memory[0]); i++)
      write_memory_word(vector_memory[i][143:128], vector_memory[i][127:0]);
    for (int i = 1; i <= int'(vector_regs[0]); i++)
      bus_write(vector_regs[i][47:32], vector_regs[i][31:0]);
    bus_write(ADDR_CTRL, 32'h3);
    wait_ready();

    vector_expected.delete();
    count = int'(vector_outputs[0]);
    for (int i = 1; i <= count; i++)
      vector_expected.push_back(vector_outputs[i]);
    vector_active = 1;
    first_cycle = cycle;
    for (int i = 1; i <= int'(vector_stimulus[0]); i++) begin
      word = vector_stimulus[i];
      @(negedge clk);
      pix_in_valid = word[30];
      pix_in_line_start = word[31];
      pix_in_frame_start = word[32];
      pix_in_data = word[29:0];
    end
    idle_cycles(60);
    if (vector_expected.size() != 0)
      fail($sformatf("case %s: %0d reference outputs never came", name, vector_expected.size()));
    vector_active = 0;
    bus_read(ADDR_STATUS, status);
    if (status[13:8] !== vector_status[1][13:8])
      fail($sformatf("case %s: STATUS sticky bits %b, reference %b", name, status[13:8], vector_status[1][13:8]));
    $display("case %s: %0d cycles from cycle %0d, %0d pixels corrected, %0d exception hits so far", name,
             vector_stimulus[0], first_cycle, model.corrected_pixels, model.exception_hits);
  endtask

  // tests

  task automatic test_vectors();
    string cases;
    string name;
    int first;
    cases = "basic";
    void'($value$plusargs("case=%s", cases));
    start_block();
    first = 0;
    for (int i = 0; i <= cases.len(); i++)
      if (i == cases.len() || cases[i] == ",") begin
        name = cases.substr(first, i - 1);
        first = i + 1;
        if (name.len() == 0)
          continue;
        run_vectors(name);
        if (i < cases.len()) begin
          @(negedge clk);
          pulse_core_reset();
          access_after_reset();
        end
      end
  endtask

  task automatic test_workload();
    longint outputs_in_window;
    longint window_first;
    log_outputs = 1;
    log_first_cycle = cycle + 1;
    start_block();
    run_vectors("workload");
    window_first = best_start + LATENCY;
    outputs_in_window = 0;
    for (longint c = window_first; c < window_first + best_length; c++)
      if (c - log_first_cycle >= 0 && c - log_first_cycle < output_log.size() && output_log[c - log_first_cycle])
        outputs_in_window++;
    $display("FIGURE pixels_per_cycle %0.4f", best_length > 0 ? real'(outputs_in_window) / real'(best_length) : 0.0);
    $display("FIGURE workload_start_ns %0.3f", real'(best_start) * period_ns);
    $display("FIGURE workload_end_ns %0.3f", real'(best_start + best_length + LATENCY) * period_ns);
    if (best_length < 4 * 1440)
      fail($sformatf("the longest saturated window is only %0d cycles", best_length));
  endtask

  // directed tests

  function automatic logic [15:0] spare_address(int index);
    return index < 16 ? ADDR_GRID + 16'h5000 + 16'(16 * (240 + index)) : exception_address(496 + index - 16);
  endfunction

  // read a spare word back and settle a write that a reset left undecided
  task automatic settle_word(logic [15:0] base);
    logic [31:0] lane;
    bit [127:0] word;
    for (int l = 0; l < 4; l++) begin
      bus_read(base + 16'(4 * l), lane);
      word[32 * l +: 32] = lane;
    end
    if (alt_valid && alt_address[15:4] == base[15:4]) begin
      if (word == alt_word)
        model.set_memory_word(base, alt_word);
      else if (model.memory_known(base) && word != model.memory_word(base))
        fail($sformatf("word %h reads %h, neither %h nor %h", base, word, model.memory_word(base), alt_word));
      alt_valid = 0;
    end
  endtask

  bit video_stop = 0;

  task automatic background_video();
    while (!video_stop)
      send_frame(512, 2, 530, $urandom_range(10, 40), 20);
  endtask

  task automatic test_reset_axi();
    start_block();
    fork
      background_video();
      begin
        reset_sweeps();
        video_stop = 1;
      end
    join
  endtask

  task automatic reset_sweeps();
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] target;
    longint first_edge;
    stall_percent = 25;
    for (int i = 0; i < 20; i++)
      write_memory_word(spare_address(i), random_word());

    // rst_n in every clk cycle of a memory write, AW and W together or apart
    for (int offset = -4; offset <= 16; offset++) begin
      target = spare_address((offset + 4) % 20);
      for (int l = 0; l < 3; l++)
        bus_write(target + 16'(4 * l), $urandom);
      axi_edge();
      first_edge = cycle + 7;
      fork
        begin
          wait_edge(first_edge - 2);
          axi_write(target + 16'd12, $urandom, resp, (offset % 3) - 1);
        end
        begin
          wait_edge(first_edge + offset);
          pulse_core_reset();
          access_after_reset();
        end
      join
      settle_word(target);
    end

    // rst_n in every clk cycle of a memory read and a register read
    for (int offset = -4; offset <= 16; offset++) begin
      target = spare_address((offset + 4) % 20) + 16'(4 * (offset & 3));
      if (offset % 2 != 0)
        target = ADDR_WIDTH;
      axi_edge();
      first_edge = cycle + 7;
      fork
        begin
          wait_edge(first_edge - 2);
          axi_read(target, data, resp);
          if (resp === NO_RESPONSE)
            fail($sformatf("read of %h around rst_n got no response", target));
        end
        begin
          wait_edge(first_edge + offset);
          pulse_core_reset();
        end
      join
      access_after_reset();
    end

    // axi_rst_n in every axi_clk cycle of a memory write and read
    for (int offset = -2; offset <= 8; offset++) begin
      target = spare_address(offset + 2);
      for (int l = 0; l < 3; l++)
        bus_write(target + 16'(4 * l), $urandom);
      axi_edge();
      first_edge = cycle + 7;
      fork
        begin
          wait_edge(first_edge - 2);
          axi_write(target + 16'd12, $urandom, resp);
        end
        begin
          wait_edge(first_edge - 2);
          axi_read(spare_address(19 - offset), data, resp);
        end
        begin
          wait_edge(first_edge + 2 * offset);
          pulse_axi_reset();
        end
      join
      access_after_reset();
      settle_word(target);
    end

    // both resets together around an access
    for (int offset = -2; offset <= 10; offset += 3) begin
      target = spare_address(offset + 4);
      for (int l = 0; l < 3; l++)
        bus_write(target + 16'(4 * l), $urandom);
      axi_edge();
      first_edge = cycle + 7;
      fork
        begin
          wait_edge(first_edge - 2);
          axi_write(target + 16'd12, $urandom, resp);
        end
        begin
          wait_edge(first_edge + offset);
          pulse_core_reset();
        end
        begin
          wait_edge(first_edge + offset + 2 * (offset & 1));
          pulse_axi_reset();
        end
      join
      access_after_reset();
      settle_word(target);
    end

    for (int i = 0; i < 20; i++)
      settle_word(spare_address(i));
    $display("accesses met by rst_n: memory writes %0d OKAY %0d SLVERR, memory reads %0d OKAY %0d SLVERR, register reads %0d OKAY %0d SLVERR",
             reset_writes[1][0], reset_writes[1][1], reset_reads[1][0], reset_reads[1][1], reset_reads[0][0], reset_reads[0][1]);
    if (reset_writes[1][0] == 0 || reset_writes[1][1] == 0 || reset_reads[1][0] == 0 || reset_reads[1][1] == 0
        || reset_reads[0][1] == 0)
      fail("the rst_n sweeps did not reach every outcome");
  endtask

  // sorted raster indices with runs of consecutive outliers at both ends of the frame
  task automatic load_sorted_list(int entries, int pixels, int edge_run);
    int index [$];
    int next;
    for (int i = 0; i < edge_run; i++)
      index.push_back(i);
    next = edge_run;
    while (index.size() < entries - edge_run) begin
      next += $urandom_range(1, 2 * (pixels - 2 * edge_run) / (entries - 2 * edge_run + 1));
      if (next >= pixels - edge_run)
        break;
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(4, 7) : 1)
        if (index.size() < entries - edge_run && next < pixels - edge_run)
          index.push_back(next++);
    end
    for (int i = pixels - edge_run; i < pixels; i++)
      index.push_back(i);
    for (int i = 0; i < index.size(); i++)
      load_exception(i, index[i]);
    bus_write(ADDR_COUNT, index.size());
  endtask

  task automatic bus_traffic(int count);
    logic [31:0] data;
    logic [1:0] resp;
    for (int i = 0; i < count; i++) begin
      if (axi_rst_n !== 1'b1 || axi_abort) begin
        wait (axi_rst_n === 1'b1 && !axi_abort);
        wait_edge(first_access_edge() - 2);
      end
      case (i % 4)
        0: axi_read(ADDR_STATUS, data, resp);
        1: axi_write(ADDR_CTRL, 1, resp);
        2: axi_read(ADDR_NODE + 16'(4 * (i % 5)), data, resp);
        default: axi_write(ADDR_STATUS, 0, resp);
      endcase
    end
  endtask

  task automatic test_reset_traffic();
    int frames_before;
    start_block();
    load_grid(4, GRID_COLUMNS);
    load_sorted_list(40, 512 * 4, 6);
    configure(512, 4, 40, 1);
    wait_ready();
    send_frame(512, 4, 530, 30);

    // rst_n alone in the middle of a line
    fork
      send_frame(512, 4, 530, 30, 10);
      begin
        repeat ($urandom_range(700, 900))
          @(negedge clk);
        pulse_core_reset();
        access_after_reset();
      end
    join
    send_line(512, 0, 530);
    idle_cycles(30);
    load_sorted_list(40, 512 * 4, 6);
    configure(512, 4, 40, 1);
    wait_ready();
    frames_before = model.frames_corrected;
    send_frame(512, 4, 530, 30);

    // axi_rst_n alone while pixels and bus traffic run
    fork
      send_frame(512, 4, 530, 30);
      bus_traffic(40);
      begin
        repeat ($urandom_range(300, 1200))
          @(negedge clk);
        pulse_axi_reset();
      end
    join
    access_after_reset();
    send_frame(512, 4, 530, 30);

    // both resets together in mid-traffic
    fork
      send_frame(512, 4, 530, 30);
      begin
        repeat ($urandom_range(1000, 1500))
          @(negedge clk);
        fork
          pulse_core_reset();
          begin
            repeat ($urandom_range(0, 3))
              @(negedge clk);
            pulse_axi_reset();
          end
        join
        access_after_reset();
      end
    join
    configure(512, 4, 40, 1);
    wait_ready();
    send_frame(512, 4, 530, 30);

    // rst_n while line 0 is computed, and the engine enabled again at once
    fork
      send_frame(512, 4, 530, 30);
      begin
        repeat (3 * 530 + 100)
          @(negedge clk);
        pulse_core_reset();
        access_after_reset();
        configure(512, 4, 40, 1);
      end
    join
    wait_ready();
    send_frame(512, 4, 530, 30);
    if (model.frames_corrected - frames_before != 7)
      fail($sformatf("%0d frames corrected after the resets, 7 planned", model.frames_corrected - frames_before));

    // rst_n in each cycle around a line start, with memory reads as soon as the bus is back
    for (int offset = -2; offset <= 8; offset++) begin
      fork
        send_frame(512, 3, 530, 30);
        begin
          repeat (526 + offset)
            @(negedge clk);
          pulse_core_reset();
          access_after_reset();
          for (int c = 0; c < 3; c++)
            settle_word(grid_address(offset & 3, 2 * c + 1));
        end
      join
      configure(512, 3, 40, 1);
      wait_ready();
    end
    frames_before = model.frames_corrected;
    send_frame(512, 3, 530, 30);
    if (model.frames_corrected - frames_before != 1)
      fail("the frame after the reset sweep is not corrected");

    // scan_mode with scan_en low: the block runs, and rst_n needs no synchronizer lag
    scan_mode = 1'b1;
    idle_cycles(20);
    configure(512, 3, 40, 1);
    wait_ready();
    frames_before = model.frames_corrected;
    send_frame(512, 3, 530, 30);
    for (int offset = 0; offset < 4; offset++) begin
      fork
        send_frame(512, 3, 530, 30, 10 * (offset % 2));
        begin
          repeat (300 + 97 * offset)
            @(negedge clk);
          pulse_core_reset(8 + offset % 2);
          access_after_reset();
        end
      join
      configure(512, 3, 40, 1);
      wait_ready();
    end
    send_frame(512, 3, 530, 30);
    if (model.frames_corrected - frames_before != 6)
      fail($sformatf("%0d of 6 frames corrected in scan mode", model.frames_corrected - frames_before));
    idle_cycles(20);
    scan_mode = 1'b0;
    idle_cycles(20);
    send_frame(512, 3, 530, 30);
  endtask

  task automatic test_settings();
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] word_address;
    longint start;
    int frames_before;
    logic [15:0] holes [16] = '{16'h001c, 16'h0034, 16'h0038, 16'h003c, 16'h0050, 16'h0054, 16'h005c, 16'h007c,
                                16'h0080, 16'h0ffc, 16'h2a56, 16'h3ffc, 16'hc000, 16'hd3a0, 16'hfffc, 16'h001d};
    logic [15:0] fixed_addresses [2] = '{ADDR_CONFIG, ADDR_ID};
    logic [31:0] fixed_values [2] = '{NODES, ID_VALUE};
    string fixed_names [2] = '{"CONFIG", "ID"};
    logic [31:0] fixed_writes [4];
    int widths [3] = '{100, 2000, 1024};
    int nodes [5] = '{100, 300, 520, 700, 900};
    int recips [4] = '{820, 328, 298, 328};
    start_block();

    // reset values
    for (logic [15:0] address = 0; address < 16'h0050; address += 4)
      axi_read(address, data, resp);

    // CONFIG and ID refuse writes, whatever the byte lane bits
    foreach (fixed_addresses[r]) begin
      fixed_writes = '{~fixed_values[r], 32'hffff_ffff, 32'h0, fixed_values[r]};
      foreach (fixed_writes[i]) begin
        axi_write(fixed_addresses[r] | 16'(i), fixed_writes[i], resp);
        if (resp !== SLVERR)
          fail($sformatf("write of %h to %s answered %b, expected SLVERR", fixed_writes[i], fixed_names[r], resp));
        axi_read(fixed_addresses[r] | 16'(3 - i), data, resp);
        if (resp !== OKAY || data !== fixed_values[r])
          fail($sformatf("%s read after a write of %h gave %h resp %b, expected %h resp %b", fixed_names[r],
                         fixed_writes[i], data, resp, fixed_values[r], OKAY));
      end
    end

    // addresses that hold nothing
    foreach (holes[i]) begin
      word_address = holes[i];
      axi_write(word_address, $urandom, resp);
      if (resp !== SLVERR)
        fail($sformatf("write to unlisted address %h answered %b, expected SLVERR", word_address, resp));
      axi_read(word_address, data, resp);
      if (resp !== SLVERR || data !== '0)
        fail($sformatf("read of unlisted address %h gave %h resp %b, expected 0 and SLVERR", word_address, data, resp));
    end

    // nothing above changed a register
    for (logic [15:0] address = 0; address < 16'h0050; address += 4)
      axi_read(address, data, resp);

    // clamps, byte strobes and address bits 1:0
    foreach (widths[i]) begin
      axi_write(ADDR_WIDTH | 16'(i), widths[i], resp);
      axi_read(ADDR_WIDTH | 16'(3 - i), data, resp);
    end
    axi_write(ADDR_HEIGHT, 0, resp);
    axi_read(ADDR_HEIGHT, data, resp);
    axi_write(ADDR_HEIGHT, 4000, resp);
    axi_read(ADDR_HEIGHT, data, resp);
    axi_write(ADDR_COUNT, 600, resp);
    axi_read(ADDR_COUNT, data, resp);
    axi_read(ADDR_STATUS, data, resp);
    if (data[STATUS_CLAMPED] !== 1'b1)
      fail("CLAMPED not set after clamped writes");
    axi_write(ADDR_STATUS, 32'hffff_ffff, resp);
    axi_read(ADDR_STATUS, data, resp);
    axi_write(ADDR_CTRL, 2, resp);
    axi_read(ADDR_CTRL, data, resp);

    // a write and a read of one register presented together, with held responses
    stall_percent = 40;
    for (int i = 0; i < 12; i++) begin
      axi_edge();
      fork
        axi_write(ADDR_NODE + 16'(4 * (i % 5)), $urandom, resp, (i % 3) - 1);
        axi_read(ADDR_NODE + 16'(4 * (i % 5)), data, resp);
      join
    end
    for (int n = 0; n < NODES; n++)
      bus_write(ADDR_NODE + 16'(4 * n), dmr_reference::reset_node(n));
    if (after_write_reads == 0)
      fail("no read was accepted together with a write to its register");

    stall_percent = 0;

    // the staging word: only the lane-3 write selects the word
    write_memory_word(grid_address(1, 3), random_word());
    write_memory_word(grid_address(2, 4), random_word());
    write_memory_word(exception_address(7), random_word());
    write_memory_word(grid_address(3, 5), random_word());
    bus_write(grid_address(1, 3), $urandom);
    axi_read(ADDR_CONFIG, data, resp);
    bus_write(grid_address(2, 4) + 16'd4, $urandom);
    bus_write(exception_address(7) + 16'd8, $urandom);
    bus_write(grid_address(3, 5) + 16'd12, $urandom);
    settle_word(grid_address(1, 3));
    settle_word(grid_address(2, 4));
    settle_word(grid_address(3, 5));
    settle_word(exception_address(7));

    // memory writes and reads accepted together
    for (int i = 0; i < 12; i++)
      write_memory_word(i % 2 ? exception_address(200 + i) : grid_address(4, 14 + i), random_word());
    stall_percent = 30;
    for (int i = 0; i < 12; i++) begin
      word_address = i % 3 == 0 ? grid_address(5, i) : exception_address(100 + i);
      for (int l = 0; l < 3; l++)
        bus_write(word_address + 16'(4 * l), $urandom);
      axi_edge();
      fork
        begin
          repeat ((i + 1) % 3)
            axi_edge();
          axi_write(word_address + 16'd12, $urandom, resp, (i % 3) - 1);
        end
        begin
          repeat (i % 3)
            axi_edge();
          axi_read((i % 2 ? exception_address(200 + i) : grid_address(4, 14 + i)) + 16'(4 * (i % 4)), data, resp);
        end
      join
    end
    for (int i = 0; i < 16; i++) begin
      word_address = exception_address(120 + i);
      for (int l = 0; l < 3; l++)
        bus_write(word_address + 16'(4 * l), $urandom);
      axi_edge();
      fork
        begin
          repeat (i / 4)
            axi_edge();
          axi_write(word_address + 16'd12, $urandom, resp);
        end
        begin
          repeat (i % 4)
            axi_edge();
          axi_read(exception_address(201 + 2 * (i % 6)) + 16'(4 * (i % 4)), data, resp);
        end
      join
    end
    stall_percent = 0;
    for (int i = 0; i < 12; i++) begin
      settle_word(i % 3 == 0 ? grid_address(5, i) : exception_address(100 + i));
      settle_word(i % 2 ? exception_address(200 + i) : grid_address(4, 14 + i));
    end
    for (int i = 0; i < 16; i++)
      settle_word(exception_address(120 + i));

    load_grid(4, GRID_COLUMNS);
    load_sorted_list(30, 512 * 3, 5);
    configure(512, 3, 30, 1);
    wait_ready();

    // memories are locked while enabled
    axi_write(grid_address(0, 0) + 16'd12, $urandom, resp);
    axi_read(grid_address(0, 1), data, resp);
    axi_write(exception_address(0) + 16'd12, $urandom, resp);
    axi_read(exception_address(0) + 16'd4, data, resp);
    axi_write(grid_address(0, 0), $urandom, resp);

    send_frame(512, 3, 530, 20);

    // several writes across two frame starts without UPDATE, then UPDATE
    frames_before = model.frames_corrected;
    fork
      begin
        send_frame(512, 3, 530, 40);
        send_frame(512, 3, 530, 40);
      end
      begin
        start = cycle + 1;
        foreach (nodes[n]) begin
          wait_edge(start + 200 + 290 * n);
          bus_write(ADDR_NODE + 16'(4 * n), nodes[n]);
        end
        wait_edge(start + 1850);
        foreach (recips[k]) begin
          wait_edge(start + 1850 + 300 * k);
          bus_write(ADDR_RECIP + 16'(4 * k), recips[k]);
        end
        bus_write(ADDR_WIDTH, 640);
        bus_write(ADDR_HEIGHT, 2);
      end
    join

    // UPDATE in the middle of a frame, more writes, then the frame start copies all of them
    fork
      send_frame(512, 3, 530, 40);
      begin
        repeat (300)
          @(negedge clk);
        bus_write(ADDR_CTRL, 3);
        axi_read(ADDR_CTRL, data, resp);
        repeat (300)
          @(negedge clk);
        bus_write(ADDR_RECIP + 16'd12, 65535);
        bus_write(ADDR_COUNT, 30);
      end
    join
    special_codes = '{0, 1, 99, 100, 101, 299, 300, 301, 519, 520, 521, 699, 700, 701, 899, 900, 901, 902, 1022, 1023};
    special_percent = 60;
    send_frame(640, 2, 700, 40);
    axi_read(ADDR_CTRL, data, resp);

    // control writes while enabled, also during the last line while line 0 is computed
    fork
      send_frame(640, 2, 700, 40, 5);
      begin
        repeat (8) begin
          repeat ($urandom_range(60, 160))
            @(negedge clk);
          bus_write(ADDR_CTRL, 1);
          axi_read(ADDR_STATUS, data, resp);
        end
      end
    join
    send_frame(640, 2, 700, 40);
    if (model.frames_corrected - frames_before != 6)
      fail($sformatf("%0d of 6 frames corrected around the setting changes", model.frames_corrected - frames_before));

    // enable set in the middle of an uncorrected frame
    disable_engine();
    frames_before = model.frames_corrected;
    fork
      send_frame(640, 2, 700, 40);
      begin
        repeat (500)
          @(negedge clk);
        bus_write(ADDR_CTRL, 1);
      end
    join
    send_frame(640, 2, 700, 40);
    if (model.frames_corrected - frames_before != 1)
      fail("the frame after an enable in mid-frame is not corrected");

    // enable cleared in the middle of a line and set again
    fork
      send_frame(640, 2, 700, 700);
      begin
        repeat (300)
          @(negedge clk);
        bus_write(ADDR_CTRL, 0);
        repeat (100)
          @(negedge clk);
        bus_write(ADDR_CTRL, 1);
      end
    join
    send_frame(640, 2, 700, 40);
    if (model.frames_corrected - frames_before != 3)
      fail("the frame after an enable toggle is not corrected");

    // memories open again once disabled and idle
    disable_engine();
    write_memory_word(grid_address(0, 20), random_word());
    settle_word(grid_address(0, 20));
    axi_read(ADDR_STATUS, data, resp);
  endtask

  // clamping takes the whole 32-bit write data as unsigned
  task automatic test_clamps();
    logic [31:0] data;
    logic [1:0] resp;
    int want;
    string names [3] = '{"FRAME_WIDTH", "FRAME_HEIGHT", "EXC_COUNT"};
    logic [15:0] targets [3] = '{ADDR_WIDTH, ADDR_HEIGHT, ADDR_COUNT};
    int lows [3] = '{512, 1, 0};
    int highs [3] = '{1440, 3200, 512};
    logic [31:0] values [3][9] = '{
      '{32'h800, 32'h7ff, 32'h1_0258, 32'h8000_0200, 32'hffff_ffff, 32'h5a0, 32'h200, 32'h1ff, 32'h1000},
      '{32'h1000, 32'hfff, 32'h1_0001, 32'h8000_0c80, 32'hffff_ffff, 32'hc80, 32'h1, 32'h0, 32'h2000_0064},
      '{32'h400, 32'h3ff, 32'h405, 32'h8000_0000, 32'hffff_ffff, 32'h200, 32'h1ff, 32'h0, 32'h1_0001}};
    start_block();

    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 9; i++) begin
        bus_write(ADDR_STATUS, 32'h1 << STATUS_CLAMPED);
        bus_write(targets[r], values[r][i]);
        want = dmr_reference::clamp(values[r][i], lows[r], highs[r]);
        axi_read(targets[r], data, resp);
        if (data !== want)
          fail($sformatf("%s written with %h reads %0d, expected %0d", names[r], values[r][i], data, want));
        axi_read(ADDR_STATUS, data, resp);
        if (data[STATUS_CLAMPED] !== (longint'(want) != longint'(values[r][i])))
          fail($sformatf("CLAMPED %b after %s was written with %h", data[STATUS_CLAMPED], names[r], values[r][i]));
      end

    // the clamped width and height reach the pixel path, so 1440-pixel lines stay inside the frame
    bus_write(ADDR_WIDTH, 32'h1_0200);
    bus_write(ADDR_HEIGHT, 32'h1_0002);
    bus_write(ADDR_CTRL, 2);
    bus_write(ADDR_STATUS, 32'hffff_ffff);
    send_frame(1440, 3, 0, 60);
    axi_read(ADDR_STATUS, data, resp);
    if (data[STATUS_OUT_OF_FRAME] !== 1'b0)
      fail("OUT_OF_FRAME set by a 1440 by 3 frame after width and height writes that clamp to 1440 and 3200");
  endtask

  task automatic test_exceptions();
    int hits_before;
    logic [31:0] data;
    logic [1:0] resp;
    longint frame_edge;
    int busy_before;
    int refill_reads;
    int refill_busy;
    int unsorted [30] = '{5, 6, 6, 7, 3, 20, 19, 21, 21, 22, 510, 511, 512, 513, 514, 515, 516, 600, 400, 601,
                          602, 1530, 1531, 1532, 1533, 1534, 1535, 1535, 0, 1000};
    start_block();
    load_grid(4, GRID_COLUMNS);

    // after rst_n, 100 outliers at pixels 0 to 99 all apply in the first frame
    @(negedge clk);
    pulse_core_reset();
    access_after_reset();
    for (int e = 0; e < 100; e++)
      load_exception(e, e);
    bus_write(ADDR_WIDTH, 512);
    bus_write(ADDR_HEIGHT, 2);
    bus_write(ADDR_COUNT, 100);
    bus_write(ADDR_CTRL, 3);
    wait_ready();
    hits_before = model.exception_hits;
    send_frame(512, 2, 530, 30);
    if (model.exception_hits - hits_before != 100)
      fail($sformatf("%0d of 100 outliers planned in the first frame", model.exception_hits - hits_before));

    // count from 100 to 2
    bus_write(ADDR_COUNT, 2);
    bus_write(ADDR_CTRL, 3);
    hits_before = model.exception_hits;
    send_frame(512, 2, 530, 30);
    if (model.exception_hits - hits_before != 2)
      fail("the count change to 2 is not planned");

    // empty list, shadowed and from enable
    bus_write(ADDR_COUNT, 0);
    bus_write(ADDR_CTRL, 3);
    send_frame(512, 2, 530, 30);
    disable_engine();
    bus_write(ADDR_CTRL, 1);
    wait_ready();
    send_frame(512, 2, 530, 30);

    // full list, runs at the first and last pixels, frames 16 cycles apart
    disable_engine();
    bus_write(ADDR_HEIGHT, 3);
    load_sorted_list(512, 512 * 3, 12);
    bus_write(ADDR_CTRL, 3);
    wait_ready();
    hits_before = model.exception_hits;
    send_frame(512, 3, 530, 15);
    send_frame(512, 3, 530, 15);
    send_frame(512, 3, 530, 30);
    if (model.exception_hits - hits_before != 3 * 512)
      fail($sformatf("%0d of 1536 outliers planned for the full list", model.exception_hits - hits_before));

    // disabled in the middle of a dense frame, the exception memory is used as soon as it is idle
    fork
      send_frame(512, 3, 530, 700);
      begin
        repeat (300)
          @(negedge clk);
        disable_engine();
        for (int e = 40; e < 44; e++)
          settle_word(exception_address(e));
        write_memory_word(exception_address(600 / 2), model.exceptions[600 / 2]);
        bus_write(ADDR_CTRL, 1);
      end
    join
    hits_before = model.exception_hits;
    send_frame(512, 3, 530, 30);
    if (model.exception_hits - hits_before != 512)
      fail("the full list is not applied after the engine was disabled in mid-frame");

    // unsorted list with duplicates
    disable_engine();
    foreach (unsorted[i])
      load_exception(i, unsorted[i]);
    bus_write(ADDR_COUNT, 30);
    bus_write(ADDR_CTRL, 3);
    wait_ready();
    send_frame(512, 3, 530, 15, 10);
    send_frame(512, 3, 530, 60);
    axi_read(ADDR_STATUS, data, resp);
    if (data[STATUS_EXC_STALE] !== 1'b1)
      fail("EXC_STALE not set by the unsorted list");

    // rst_n with the queue loaded, then an empty and a one-entry list
    fork
      send_frame(512, 3, 530, 30);
      begin
        repeat (700)
          @(negedge clk);
        pulse_core_reset();
        access_after_reset();
      end
    join
    bus_write(ADDR_WIDTH, 512);
    bus_write(ADDR_HEIGHT, 3);
    bus_write(ADDR_CTRL, 3);
    wait_ready();
    hits_before = model.exception_hits;
    send_frame(512, 3, 530, 30);
    bus_write(ADDR_COUNT, 1);
    bus_write(ADDR_CTRL, 3);
    send_frame(512, 3, 530, 30);
    if (model.exception_hits - hits_before != 1)
      fail($sformatf("%0d exception hits planned after the reset, 1 expected", model.exception_hits - hits_before));

    // BUSY while the queue reads the entries after a run of hits, with no pass or rewind running
    disable_engine();
    bus_write(ADDR_WIDTH, 1440);
    bus_write(ADDR_HEIGHT, 2);
    for (int e = 0; e < 200; e++)
      load_exception(e, 700 + e);
    bus_write(ADDR_COUNT, 200);
    bus_write(ADDR_CTRL, 3);
    wait_ready();
    busy_before = 0;
    refill_reads = 0;
    refill_busy = 0;
    hits_before = model.exception_hits;
    frame_edge = cycle + 2;
    fork
      send_frame(1440, 2, 1500, 30);
      begin
        // the pass of line 1 ends 420 cycles after the frame start, and the outliers are at x = 700 to 899
        wait_edge(frame_edge + 480);
        while (cycle < frame_edge + 660) begin
          axi_read(ADDR_STATUS, data, resp);
          busy_before += int'(data[0]);
        end
        wait_edge(frame_edge + 720);
        while (cycle < frame_edge + 880) begin
          axi_read(ADDR_STATUS, data, resp);
          refill_reads++;
          refill_busy += int'(data[0]);
        end
      end
    join
    if (model.exception_hits - hits_before != 200)
      fail($sformatf("%0d of the 200 outliers planned", model.exception_hits - hits_before));
    if (busy_before != 0)
      fail("STATUS.BUSY read 1 after the pass, before the outliers");
    if (refill_reads == 0 || refill_busy != refill_reads)
      fail($sformatf("STATUS.BUSY read 1 in %0d of %0d reads during the run of outliers", refill_busy, refill_reads));
  endtask

  task automatic test_frames();
    logic [31:0] data;
    logic [1:0] resp;
    int frames_before;
    int nodes [5] = '{100, 300, 512, 700, 900};
    int recips [4] = '{328, 309, 349, 328};
    int narrow [5] = '{60, 200, 204, 600, 980};
    int late_nodes [5] = '{0, 200, 512, 800, 1023};
    int late_recips [4] = '{130, 420, 150, 600};
    int hits_before;
    int entries;
    start_block();

    // pixels before the first frame start
    send_line(300, 0, 0);
    send_line(200, 0, 0, 20);
    idle_cycles(10);

    load_grid(5, GRID_COLUMNS);
    load_sorted_list(24, 512, 5);
    configure(512, 1, 24, 1);
    wait_ready();

    // height 1 over several frames
    frames_before = model.frames_corrected;
    repeat (4)
      send_frame(512, 1, 0, $urandom_range(15, 30), 3);

    // odd height with idle cycles inside lines
    bus_write(ADDR_WIDTH, 576);
    bus_write(ADDR_HEIGHT, 3);
    bus_write(ADDR_CTRL, 3);
    repeat (3)
      send_frame(576, 3, 600, 20, 8);

    // a tall odd frame across a control row, then height 1 again
    bus_write(ADDR_WIDTH, 512);
    bus_write(ADDR_HEIGHT, 67);
    bus_write(ADDR_CTRL, 3);
    send_frame(512, 67, 515, 20);
    bus_write(ADDR_HEIGHT, 1);
    bus_write(ADDR_CTRL, 3);
    send_frame(512, 1, 0, 20);
    send_frame(512, 1, 0, 20);
    if (model.frames_corrected - frames_before != 10)
      fail($sformatf("%0d of 10 frames corrected at odd heights", model.frames_corrected - frames_before));

    // codes at and beyond the nodes, saturation at both ends
    disable_engine();
    load_grid(4, GRID_COLUMNS, 1);
    foreach (nodes[n])
      bus_write(ADDR_NODE + 16'(4 * n), nodes[n]);
    foreach (recips[k])
      bus_write(ADDR_RECIP + 16'(4 * k), recips[k]);
    bus_write(ADDR_HEIGHT, 3);
    bus_write(ADDR_CTRL, 3);
    wait_ready();
    special_codes = '{0, 1, 2, 30, 31, 32, 33, 99, 100, 101, 299, 300, 301, 511, 512, 513, 699, 700, 701,
                      899, 900, 901, 990, 991, 992, 1022, 1023};
    special_percent = 80;
    send_frame(512, 3, 530, 20);
    send_frame(512, 3, 530, 20, 5);
    special_percent = 0;
    disable_engine();
    foreach (narrow[n])
      bus_write(ADDR_NODE + 16'(4 * n), narrow[n]);
    for (int k = 0; k < NODES - 1; k++)
      bus_write(ADDR_RECIP + 16'(4 * k), $urandom_range(0, 65535) | (k == 1 ? 32'h4000 : 0));
    bus_write(ADDR_CTRL, 3);
    wait_ready();
    special_codes = '{59, 60, 61, 199, 200, 201, 202, 203, 204, 205, 599, 600, 601, 979, 980, 981};
    special_percent = 80;
    send_frame(512, 3, 530, 20);
    special_percent = 0;
    if (model.saturated_high == 0 || model.saturated_low == 0)
      fail($sformatf("saturation reached %0d times at 4095 and %0d times at 0", model.saturated_high, model.saturated_low));

    // long line, short line and a frame longer than its height (missing frame start)
    frames_before = model.frames_corrected;
    send_line(512, 1, 530);
    send_line(300, 0, 530);
    send_line(700, 0, 0);
    send_line(512, 0, 530);
    send_line(512, 0, 0);
    idle_cycles(20);
    send_frame(512, 3, 530, 20);

    // a frame with fewer lines, then the uncorrected frame and recovery
    send_frame(512, 2, 530, 20);
    send_frame(512, 3, 530, 20);
    send_frame(512, 3, 530, 20);

    // a line start too early, then a frame start too early
    send_line(300, 1, 400);
    send_line(512, 0, 530);
    send_line(512, 0, 0);
    idle_cycles(20);
    send_frame(512, 3, 530, 5);
    send_frame(512, 3, 530, 20);
    send_frame(512, 3, 530, 40);
    if (model.frames_corrected - frames_before != 7)
      fail($sformatf("%0d of 7 frames corrected around malformed frames", model.frames_corrected - frames_before));
    axi_read(ADDR_STATUS, data, resp);

    // line starts 420 and 419 cycles apart, frame starts 16 and 15 cycles after the last pixel, after a reset
    @(negedge clk);
    pulse_core_reset();
    access_after_reset();
    configure(512, 3, 24, 1);
    wait_ready();
    frames_before = model.frames_corrected;
    send_line(300, 1, 420);
    send_line(512, 0, 420);
    send_line(512, 0, 0);
    idle_cycles(15);
    send_line(300, 1, 419);
    send_line(512, 0, 530);
    send_line(512, 0, 0);
    idle_cycles(14);
    send_frame(512, 3, 530, 20);
    send_frame(512, 3, 530, 20);
    if (model.frames_corrected - frames_before != 3)
      fail($sformatf("%0d of 3 frames corrected at the timing limits", model.frames_corrected - frames_before));
    axi_read(ADDR_STATUS, data, resp);
    if (data[STATUS_LINE_INCOMPLETE] !== 1'b1 || data[STATUS_FRAME_UNCORRECTED] !== 1'b1)
      fail("LINE_INCOMPLETE or FRAME_UNCORRECTED not set at the timing limits");

    // frame start right after the last pixel, with new nodes, reciprocals and count waiting for it
    disable_engine();
    load_sorted_list(40, 512 * 3, 6);
    entries = model.count_reg;
    bus_write(ADDR_STATUS, 32'hffff_ffff);
    bus_write(ADDR_CTRL, 3);
    wait_ready();
    frames_before = model.frames_corrected;
    hits_before = model.exception_hits;
    fork
      send_frame(512, 3, 530, 0);
      begin
        repeat (600)
          @(negedge clk);
        foreach (late_nodes[n])
          bus_write(ADDR_NODE + 16'(4 * n), late_nodes[n]);
        foreach (late_recips[k])
          bus_write(ADDR_RECIP + 16'(4 * k), late_recips[k]);
        bus_write(ADDR_COUNT, entries - 6);
        bus_write(ADDR_CTRL, 3);
      end
    join
    send_frame(512, 3, 530, 20);
    if (model.exception_hits - hits_before != entries)
      fail($sformatf("%0d of %0d outliers planned in the frame before the update", model.exception_hits - hits_before,
                     entries));
    hits_before = model.exception_hits;
    send_frame(512, 3, 530, 20);
    if (model.frames_corrected - frames_before != 2 || model.exception_hits - hits_before != entries - 6)
      fail($sformatf("%0d of 2 frames corrected and %0d of %0d outliers planned around back-to-back frames",
                     model.frames_corrected - frames_before, model.exception_hits - hits_before, entries - 6));
    axi_read(ADDR_STATUS, data, resp);
    if (data[STATUS_FRAME_UNCORRECTED] !== 1'b1)
      fail("FRAME_UNCORRECTED not set by a frame start right after the last pixel");
  endtask

  // every control row position of every tap, and words beyond the first 26 of each macro
  task automatic test_tall();
    int lines;
    int frames_before;
    lines = 7 * 64 + 11;
    start_block();
    load_grid(lines / 64 + 4, GRID_COLUMNS);
    load_sorted_list(64, 512 * lines, 4);
    configure(512, lines, 64, 1);
    wait_ready();
    frames_before = model.frames_corrected;
    for (int line = 0; line < lines; line++)
      if (line % 16 == 15 || line == lines - 1)
        send_line(512, line == 0, line == lines - 1 ? 0 : 512);
      else
        send_line(420, line == 0, 420);
    idle_cycles(20);
    bus_write(ADDR_HEIGHT, 1);
    bus_write(ADDR_CTRL, 3);
    send_frame(512, 1, 0, 20);
    if (model.frames_corrected - frames_before != 2)
      fail($sformatf("%0d of 2 frames corrected", model.frames_corrected - frames_before));
  endtask

  // end of run

  task automatic finish_run();
    idle_cycles(40);
    if (expected.size() != 0)
      fail($sformatf("%0d pixels never came out", expected.size()));
    if (outputs_seen > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    else
      fail("no pixel came out");
    if (latency_min != latency_max)
      fail($sformatf("latency ranged from %0d to %0d", latency_min, latency_max));
    $display("FIGURE cycles %0d", cycle);
    $display("%0d outputs, %0d corrected, %0d exception hits, %0d frames corrected, %0d uncorrected, %0d CORRECTING checks",
             outputs_seen, model.corrected_pixels, model.exception_hits, model.frames_corrected,
             model.frames_uncorrected, correcting_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  longint watchdog_cycles = 400000;

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s seed %0d period %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "vectors": test_vectors();
      "workload": test_workload();
      "reset_axi": test_reset_axi();
      "reset_traffic": test_reset_traffic();
      "settings": test_settings();
      "clamps": test_clamps();
      "exceptions": test_exceptions();
      "frames": test_frames();
      "tall": test_tall();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $finish;
      end
    end
  end

endmodule
