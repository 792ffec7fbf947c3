`timescale 1ns/1ps

`ifndef DMR_GRAY_NODES
`define DMR_GRAY_NODES 5
`endif

module sizing_tb;

  localparam int NODES = `DMR_GRAY_NODES;
  localparam int VALUES = 3 * NODES;
  localparam int LATENCY = 13;
  localparam int COLUMNS = 26;
  localparam int LINE_TIMER = 420;
  localparam int PASS_CYCLES = COLUMNS * VALUES + 8;
  localparam int READY_LIMIT = 4000;
  localparam int AXI_LIMIT = 200;
  localparam int DETAIL_LINES = 8;
  localparam real HALF_PERIOD = 0.444;
  localparam real SETTLE = 0.1;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] FRAME_WIDTH = 16'h0008;
  localparam logic [15:0] FRAME_HEIGHT = 16'h000C;
  localparam logic [15:0] EXC_COUNT = 16'h0010;
  localparam logic [15:0] CONFIG = 16'h0014;
  localparam logic [15:0] ID = 16'h0018;
  localparam logic [15:0] GRAY_NODE = 16'h0020;
  localparam logic [15:0] RECIP = 16'h0040;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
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
  logic [3:0]  s_axi_wstrb = 4'hf;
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

  albula_dmr dut (
    .clk                 (clk),
    .axi_clk             (axi_clk),
    .rst_n               (rst_n),
    .axi_rst_n           (axi_rst_n),
    .pix_in_data         (pix_in_data),
    .pix_in_valid        (pix_in_valid),
    .pix_in_line_start   (pix_in_line_start),
    .pix_in_frame_start  (pix_in_frame_start),
    .pix_out_data        (pix_out_data),
    .pix_out_valid       (pix_out_valid),
    .pix_out_line_start  (pix_out_line_start),
    .pix_out_frame_start (pix_out_frame_start),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // clocks, axi_clk rising with every second clk edge
  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(HALF_PERIOD);
    clk = 1'b0;
  end

  longint edges = 0;
  always @(posedge clk) edges <= edges + 1;

  // verdicts
  int errors = 0;
  int checks = 0;

  function automatic void verdict(input bit good, input string what);
    checks++;
    if (!good) errors++;
    $display("%s %s", good ? "PASS" : "FAIL", what);
  endfunction

  function automatic void detail(input string what);
    $display("  %s", what);
  endfunction

  longint watchdog_us = 1000;

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("FAIL watchdog: no end after %0d us, clk edge %0d", watchdog_us, edges);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // axi master, driven and sampled between the clk edges
  task automatic axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
    #(SETTLE);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit answered;
    int waited;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    resp = 2'bxx;
    axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(aw_done && w_done)) begin
      #(SETTLE);
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1;
      axi_edge();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (++waited > AXI_LIMIT) begin
        verdict(0, $sformatf("axi write to 0x%04h never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    answered = 0;
    waited = 0;
    while (!answered) begin
      #(SETTLE);
      answered = s_axi_bvalid === 1'b1;
      if (answered) resp = s_axi_bresp;
      axi_edge();
      if (++waited > AXI_LIMIT) begin
        verdict(0, $sformatf("axi write to 0x%04h never answered", address));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    bit answered;
    int waited;
    ar_done = 0;
    waited = 0;
    resp = 2'bxx;
    data = 'x;
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!ar_done) begin
      #(SETTLE);
      ar_done = s_axi_arready === 1'b1;
      axi_edge();
      if (++waited > AXI_LIMIT) begin
        verdict(0, $sformatf("axi read of 0x%04h never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    answered = 0;
    waited = 0;
    while (!answered) begin
      #(SETTLE);
      answered = s_axi_rvalid === 1'b1;
      if (answered) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
      end
      axi_edge();
      if (++waited > AXI_LIMIT) begin
        verdict(0, $sformatf("axi read of 0x%04h never answered", address));
        return;
      end
    end
  endtask

  // both resets together, at least 8 axi_clk cycles
  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_line_start = 1'b0;
    pix_in_frame_start = 1'b0;
    pix_in_data = '0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(negedge clk);
  endtask

  // register file as the specification resets it
  function automatic int node_reset(input int n);
    return (2 * 1023 * n + (NODES - 1)) / (2 * (NODES - 1));
  endfunction

  function automatic int reciprocal(input int span);
    int value;
    value = span <= 0 ? 65535 : (2 * 65536 + span) / (2 * span);
    return value > 65535 ? 65535 : value;
  endfunction

  logic [15:0] listed [$];
  logic [31:0] expected [logic [15:0]];

  task automatic expect_reset();
    listed = '{CTRL, STATUS, FRAME_WIDTH, FRAME_HEIGHT, EXC_COUNT, CONFIG, ID};
    expected.delete();
    expected[CTRL] = 0;
    expected[STATUS] = 0;
    expected[FRAME_WIDTH] = 1440;
    expected[FRAME_HEIGHT] = 3200;
    expected[EXC_COUNT] = 0;
    expected[CONFIG] = NODES;
    expected[ID] = 32'hD3A1_0012;
    for (int n = 0; n < NODES; n++) begin
      listed.push_back(GRAY_NODE + 16'(4 * n));
      expected[GRAY_NODE + 16'(4 * n)] = node_reset(n);
    end
    for (int k = 0; k < NODES - 1; k++) begin
      listed.push_back(RECIP + 16'(4 * k));
      expected[RECIP + 16'(4 * k)] = reciprocal(node_reset(k + 1) - node_reset(k));
    end
  endtask

  // every listed register against its expected value; returns the number that differ
  task automatic compare_registers(output int differ, output string first);
    logic [31:0] data;
    logic [1:0] resp;
    differ = 0;
    first = "";
    foreach (listed[i]) begin
      axi_read(listed[i], data, resp);
      if (resp !== OKAY || data !== expected[listed[i]]) begin
        if (differ == 0)
          first = $sformatf("0x%04h reads 0x%08h resp %b, expected 0x%08h OKAY", listed[i], data, resp,
                            expected[listed[i]]);
        differ++;
      end
    end
  endtask

  // an address that the map does not list: SLVERR, read data 0, no effect
  task automatic probe_unlisted(input logic [15:0] first, input logic [15:0] last, input string name);
    logic [31:0] data;
    logic [1:0] resp;
    int bad;
    int differ;
    string note;
    string other;
    bad = 0;
    note = "";
    for (int address = int'(first); address <= int'(last); address += 4) begin
      for (int offset = 0; offset < 4; offset += 3) begin
        axi_read(16'(address + offset), data, resp);
        if (resp !== SLVERR || data !== '0) begin
          if (bad == 0) note = $sformatf(", first: read of 0x%04h gave 0x%08h resp %b", address + offset, data, resp);
          bad++;
        end
        axi_write(16'(address + offset), offset == 0 ? 32'hFFFF_FFFF : $urandom, resp);
        if (resp !== SLVERR) begin
          if (bad == 0) note = $sformatf(", first: write to 0x%04h gave resp %b", address + offset, resp);
          bad++;
        end
      end
    end
    compare_registers(differ, other);
    verdict(bad == 0 && differ == 0,
            $sformatf("registers %s 0x%04h to 0x%04h unlisted: SLVERR and read data 0 (%0d misses%s), other registers unchanged (%0d differ%s%s)",
                      name, first, last, bad, note, differ, differ ? ", first " : "", other));
  endtask

  // a listed field: the write stores the field bits alone, at any byte offset
  task automatic program_register(input logic [15:0] address, input logic [31:0] mask, input string name);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] write_resp;
    int differ;
    string other;
    bit good;
    good = 1;
    for (int round = 0; round < 3; round++) begin
      value = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : $urandom;
      axi_write(address + 16'(round), value, write_resp);
      axi_read(address + 16'(3 - round), data, resp);
      if (write_resp !== OKAY || resp !== OKAY || data !== (value & mask)) begin
        good = 0;
        detail($sformatf("%s: wrote 0x%08h (resp %b), read 0x%08h (resp %b), expected 0x%08h", name, value,
                         write_resp, data, resp, value & mask));
      end
      expected[address] = value & mask;
    end
    compare_registers(differ, other);
    verdict(good && differ == 0, $sformatf("registers %s at 0x%04h written and read back, other registers unchanged (%0d differ%s%s)",
                                            name, address, differ, differ ? ", first " : "", other));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    int differ;
    int refused;
    string other;
    string values;

    reset_block();
    expect_reset();
    axi_read(CONFIG, data, resp);
    verdict(resp === OKAY && data === NODES, $sformatf("registers CONFIG reads %0d (resp %b), N = %0d", data, resp, NODES));
    axi_write(CONFIG, 32'hF, resp);
    axi_read(CONFIG, data, resp);
    verdict(data === NODES, $sformatf("registers CONFIG write refused, still reads %0d", data));

    values = "";
    differ = 0;
    for (int n = 0; n < NODES; n++) begin
      axi_read(GRAY_NODE + 16'(4 * n), data, resp);
      values = {values, $sformatf(" %0d", data)};
      if (resp !== OKAY || data !== expected[GRAY_NODE + 16'(4 * n)]) differ++;
    end
    verdict(differ == 0, $sformatf("registers GRAY_NODE reset values%s", values));
    values = "";
    differ = 0;
    for (int k = 0; k < NODES - 1; k++) begin
      axi_read(RECIP + 16'(4 * k), data, resp);
      values = {values, $sformatf(" %0d", data)};
      if (resp !== OKAY || data !== expected[RECIP + 16'(4 * k)]) differ++;
    end
    verdict(differ == 0, $sformatf("registers RECIP reset values%s", values));
    compare_registers(differ, other);
    verdict(differ == 0, $sformatf("registers all %0d listed registers at reset (%0d differ%s%s)", listed.size(), differ,
                                   differ ? ", first " : "", other));

    probe_unlisted(GRAY_NODE + 16'(4 * NODES), 16'h003C, "after GRAY_NODE");
    probe_unlisted(RECIP + 16'(4 * (NODES - 1)), 16'h005C, "after RECIP");

    program_register(GRAY_NODE, 32'h3FF, "GRAY_NODE[0]");
    program_register(GRAY_NODE + 16'(4 * (NODES - 1)), 32'h3FF, $sformatf("GRAY_NODE[%0d]", NODES - 1));
    program_register(RECIP, 32'hFFFF, "RECIP[0]");
    program_register(RECIP + 16'(4 * (NODES - 2)), 32'hFFFF, $sformatf("RECIP[%0d]", NODES - 2));

    refused = 0;
    for (int n = 0; n < NODES; n++) begin
      data = $urandom;
      axi_write(GRAY_NODE + 16'(4 * n), data, resp);
      if (resp !== OKAY) refused++;
      expected[GRAY_NODE + 16'(4 * n)] = data & 32'h3FF;
    end
    for (int k = 0; k < NODES - 1; k++) begin
      data = $urandom;
      axi_write(RECIP + 16'(4 * k), data, resp);
      if (resp !== OKAY) refused++;
      expected[RECIP + 16'(4 * k)] = data & 32'hFFFF;
    end
    compare_registers(differ, other);
    verdict(refused == 0 && differ == 0, $sformatf("registers every node and reciprocal programmed and read back (%0d writes refused, %0d differ%s%s)",
                                                   refused, differ, differ ? ", first " : "", other));

    probe_unlisted(GRAY_NODE + 16'(4 * NODES), 16'h003C, "after GRAY_NODE, programmed");
    probe_unlisted(RECIP + 16'(4 * (NODES - 1)), 16'h005C, "after RECIP, programmed");
  endtask

  // case files
  logic [47:0]  case_regs [0:1023];
  logic [143:0] case_memory [0:4095];
  logic [32:0]  case_stimulus [0:65535];
  logic [37:0]  case_expect [0:65535];
  logic [31:0]  case_status [0:1];

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // figures over all cases of a run
  int latency_min = 1 << 30;
  int latency_max = -1;
  longint inputs_total = 0;
  longint outputs_total = 0;

  task automatic run_case(input string directory, input string name);
    string base;
    string files [5];
    string missing;
    logic [1:0] resp;
    logic [31:0] data;
    int load_errors;
    int unknown;
    longint ready_edge;
    int stimulus_count;
    int expect_count;
    int total;
    int next_expect;
    int trace_errors;
    int flag_errors;
    int case_latency_min;
    int case_latency_max;
    int inputs;
    int outputs;
    int input_run;
    int output_run;
    int input_run_max;
    int output_run_max;
    logic [37:0] trace [];
    bit trace_valid [];
    longint sampled [$];
    logic [1:0] sampled_flags [$];

    base = {directory, "/", name};
    files = '{".regs.hex", ".mem.hex", ".stim.hex", ".expect.hex", ".status.hex"};
    missing = "";
    foreach (files[i])
      if (!readable({base, files[i]})) missing = {missing, " ", name, files[i]};
    if (missing != "") begin
      verdict(0, $sformatf("vectors %s: case files missing or unreadable in %s:%s", name, directory, missing));
      return;
    end
    // a short file would otherwise leave the previous case's entries in place
    foreach (case_regs[i]) case_regs[i] = 'x;
    foreach (case_memory[i]) case_memory[i] = 'x;
    foreach (case_stimulus[i]) case_stimulus[i] = 'x;
    foreach (case_expect[i]) case_expect[i] = 'x;
    foreach (case_status[i]) case_status[i] = 'x;
    $readmemh({base, ".regs.hex"}, case_regs);
    $readmemh({base, ".mem.hex"}, case_memory);
    $readmemh({base, ".stim.hex"}, case_stimulus);
    $readmemh({base, ".expect.hex"}, case_expect);
    $readmemh({base, ".status.hex"}, case_status);
    unknown = 0;
    if ($isunknown({case_regs[0], case_memory[0], case_stimulus[0], case_expect[0], case_status[0]})
        || case_regs[0] > 1023 || case_memory[0] > 4095 || case_stimulus[0] > 65535 || case_expect[0] > 65535
        || case_status[0] != 1)
      unknown = 1;
    else begin
      for (int i = 1; i <= int'(case_regs[0]); i++) unknown += $isunknown(case_regs[i]);
      for (int i = 1; i <= int'(case_memory[0]); i++) unknown += $isunknown(case_memory[i]);
      for (int i = 1; i <= int'(case_stimulus[0]); i++) unknown += $isunknown(case_stimulus[i]);
      for (int i = 1; i <= int'(case_expect[0]); i++) unknown += $isunknown(case_expect[i]);
      unknown += $isunknown(case_status[1]);
    end
    if (unknown != 0) begin
      verdict(0, $sformatf("vectors %s: case files in %s unreadable, short or too long", name, directory));
      return;
    end
    stimulus_count = int'(case_stimulus[0]);
    expect_count = int'(case_expect[0]);

    // load, then enable with UPDATE as the reference model starts
    reset_block();
    load_errors = 0;
    for (int i = 1; i <= int'(case_memory[0]); i++)
      for (int lane = 0; lane < 4; lane++) begin
        axi_write(case_memory[i][143:128] + 16'(4 * lane), case_memory[i][32 * lane +: 32], resp);
        if (resp !== OKAY) load_errors++;
      end
    for (int i = 1; i <= int'(case_regs[0]); i++) begin
      axi_write(case_regs[i][47:32], case_regs[i][31:0], resp);
      if (resp !== OKAY) load_errors++;
    end
    axi_write(CTRL, 32'h3, resp);
    if (resp !== OKAY) load_errors++;
    verdict(load_errors == 0, $sformatf("vectors %s: %0d memory words and %0d register writes loaded (%0d refused)", name,
                                        case_memory[0], case_regs[0], load_errors));
    ready_edge = edges;
    do axi_read(STATUS, data, resp);
    while (data[1] !== 1'b1 && edges - ready_edge < READY_LIMIT);
    verdict(data[1] === 1'b1, $sformatf("vectors %s: READY after %0d cycles", name, edges - ready_edge));
    if (data[1] !== 1'b1) return;

    // expected trace: output at stream cycle c + 13 for a pixel at c, zero otherwise
    total = stimulus_count + LATENCY + 40;
    trace = new[total];
    trace_valid = new[total];
    next_expect = 1;
    for (int c = 0; c < stimulus_count; c++)
      if (case_stimulus[c + 1][30]) begin
        if (next_expect <= expect_count && c + LATENCY < total) begin
          trace[c + LATENCY] = case_expect[next_expect];
          trace_valid[c + LATENCY] = 1;
        end
        next_expect++;
      end
    if (next_expect - 1 != expect_count)
      verdict(0, $sformatf("vectors %s: %0d pixels in the stimulus, %0d expected outputs", name, next_expect - 1, expect_count));

    // stream one entry a cycle; the output read between two edges is what the receiver takes at the second
    trace_errors = 0;
    flag_errors = 0;
    case_latency_min = 1 << 30;
    case_latency_max = -1;
    inputs = 0;
    outputs = 0;
    input_run = 0;
    output_run = 0;
    input_run_max = 0;
    output_run_max = 0;
    for (int c = 0; c < total; c++) begin
      logic [32:0] word;
      logic [37:0] seen;
      logic [37:0] want;
      @(negedge clk);
      word = c < stimulus_count ? case_stimulus[c + 1] : 33'd0;
      pix_in_valid = word[30];
      pix_in_line_start = word[31];
      pix_in_frame_start = word[32];
      pix_in_data = word[29:0];
      if (word[30] && word[32:31] != 2'b00) start_edge = edges + 1;
      if (word[30]) begin
        sampled.push_back(c);
        sampled_flags.push_back(word[32:31]);
        inputs++;
        input_run++;
        if (input_run > input_run_max) input_run_max = input_run;
      end else
        input_run = 0;

      seen = {pix_out_frame_start, pix_out_line_start, pix_out_data};
      want = trace_valid[c] ? trace[c] : 38'd0;
      if (pix_out_valid !== trace_valid[c] || seen !== want) begin
        if (trace_errors < DETAIL_LINES)
          detail($sformatf("%s stream cycle %0d: got valid %b frame %b line %b data %h, expected valid %b frame %b line %b data %h",
                           name, c, pix_out_valid, seen[37], seen[36], seen[35:0], trace_valid[c], want[37], want[36],
                           want[35:0]));
        trace_errors++;
      end
      if (pix_out_valid === 1'b1) begin
        outputs++;
        output_run++;
        if (output_run > output_run_max) output_run_max = output_run;
        if (sampled.size() > 0) begin
          int latency;
          latency = c - int'(sampled.pop_front());
          if (latency < case_latency_min) case_latency_min = latency;
          if (latency > case_latency_max) case_latency_max = latency;
          if (sampled_flags.pop_front() !== {pix_out_frame_start, pix_out_line_start}) flag_errors++;
        end
      end else
        output_run = 0;
    end
    pix_in_valid = 1'b0;
    pix_in_line_start = 1'b0;
    pix_in_frame_start = 1'b0;
    pix_in_data = '0;

    verdict(trace_errors == 0, $sformatf("vectors %s: %0d output cycles against the trace, %0d pixels, %0d differ", name,
                                         total, expect_count, trace_errors));
    verdict(outputs == inputs && sampled.size() == 0 && case_latency_min == LATENCY && case_latency_max == LATENCY
            && flag_errors == 0,
            $sformatf("vectors %s: latency %0d to %0d cycles (spread %0d) over %0d pixels, %0d flags apart from their pixel",
                      name, case_latency_min, case_latency_max, case_latency_max - case_latency_min, outputs, flag_errors));
    verdict(outputs == inputs && output_run_max == input_run_max,
            $sformatf("vectors %s: throughput %0.4f pixels out per valid input (%0d of %0d), longest run %0d in, %0d out",
                      name, inputs ? real'(outputs) / real'(inputs) : 0.0, outputs, inputs, input_run_max, output_run_max));
    if (outputs > 0) begin
      if (case_latency_min < latency_min) latency_min = case_latency_min;
      if (case_latency_max > latency_max) latency_max = case_latency_max;
    end
    inputs_total += inputs;
    outputs_total += outputs;

    axi_read(STATUS, data, resp);
    verdict(resp === OKAY && data[13:8] === case_status[1][13:8],
            $sformatf("vectors %s: STATUS sticky bits %b, expected %b", name, data[13:8], case_status[1][13:8]));
  endtask

  task automatic run_cases(input string directory, input string names);
    int first;
    string name;
    int count;
    first = 0;
    count = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(first, i - 1);
        first = i + 1;
        if (name.len() == 0) continue;
        run_case(directory, name);
        count++;
      end
    if (count == 0) verdict(0, "vectors: no case named");
  endtask

  // vertical pass from the evaluator's start to the write of the last column word
  longint start_edge = -1;

  // The probes reach inside the design, so they are compiled only on request
  // (SIZING_PROBES) and the port-level tests run without them.
`ifdef SIZING_PROBES
`ifdef SIZING_NETLIST
  wire       probe_start = ~dut.\u_pixel_pipe.pass_start_q$_DFF_P_ .QN;
  wire       probe_abort = ~dut.\u_pixel_pipe.pass_abort_q$_DFF_P_ .QN;
  wire [4:0] probe_column = ~{dut.\u_vertical_eval.write_column_q[4]$_DFFE_PP_ .QN,
                              dut.\u_vertical_eval.write_column_q[3]$_DFFE_PP_ .QN,
                              dut.\u_vertical_eval.write_column_q[2]$_DFFE_PP_ .QN,
                              dut.\u_vertical_eval.write_column_q[1]$_DFFE_PP_ .QN,
                              dut.\u_vertical_eval.write_column_q[0]$_DFFE_PP_ .QN};
  wire       probe_refused = 1'b0;
  localparam bit SEES_REFUSAL = 1'b0;
`else
  wire       probe_start = dut.pass_start;
  wire       probe_abort = dut.pass_abort;
  wire       probe_last = dut.lb_wr_valid & dut.lb_wr_ready & (dut.lb_wr_col == 5'(COLUMNS - 1));
  wire       probe_refused = dut.lb_wr_valid & ~dut.lb_wr_ready;
  localparam bit SEES_REFUSAL = 1'b1;
`endif

  bit     pass_open = 0;
  longint pass_start_edge;
  int     pass_refused;
  int     passes_started = 0;
  int     passes_done = 0;
  int     passes_dropped = 0;
  int     pass_min = 1 << 30;
  int     pass_max = -1;
  int     refused_passes = 0;
  int     late_passes = 0;
  int     pass_lead;
  int     timed_passes = 0;
  int     span_max = -1;
  int     pass_out_of_bounds = 0;
  logic [4:0] column_before = '0;

  // read between edges: a signal seen after edge k acts at edge k + 1
  always @(negedge clk) begin
    bit last;
    longint last_edge;
`ifdef SIZING_NETLIST
    last = column_before == 5'(COLUMNS - 1) && probe_column == 5'(COLUMNS);
    last_edge = edges;
    column_before = probe_column;
`else
    last = probe_last === 1'b1;
    last_edge = edges + 1;
`endif
    if (rst_n !== 1'b1) begin
      if (pass_open) passes_dropped++;
      pass_open = 0;
    end else begin
      if (pass_open && last) begin
        int cycles;
        cycles = int'(last_edge - pass_start_edge);
        passes_done++;
        if (cycles < pass_min) pass_min = cycles;
        if (cycles > pass_max) pass_max = cycles;
        if (pass_refused > 0) refused_passes++;
        if (cycles > PASS_CYCLES) late_passes++;
        if (pass_lead >= 0) begin
          timed_passes++;
          if (pass_lead + cycles > span_max) span_max = pass_lead + cycles;
        end
        // the netlist shows no refusal, so there the extra cycle is taken on trust
        if (cycles < PASS_CYCLES || cycles > PASS_CYCLES + 1 || (pass_lead >= 0 && pass_lead + cycles > LINE_TIMER)
            || (SEES_REFUSAL && cycles > PASS_CYCLES && pass_refused == 0))
          pass_out_of_bounds++;
        pass_open = 0;
      end
      if (pass_open && probe_refused === 1'b1) pass_refused++;
      if (probe_start === 1'b1) begin
        if (pass_open) passes_dropped++;
        pass_open = 1;
        pass_start_edge = edges + 1;
        pass_refused = 0;
        // a pass that follows a line or frame start at once belongs to it; a recovery pass has none
        pass_lead = start_edge >= 0 && pass_start_edge - start_edge <= 4 ? int'(pass_start_edge - start_edge) : -1;
        passes_started++;
      end else if (probe_abort === 1'b1 && pass_open) begin
        passes_dropped++;
        pass_open = 0;
      end
    end
  end

  task automatic test_vertical(input string directory, input string names);
    run_cases(directory, names);
    repeat (2 * LINE_TIMER) @(negedge clk);
    verdict(passes_done > 0 && !pass_open && passes_done + passes_dropped == passes_started,
            $sformatf("vertical %0d passes started, %0d completed, %0d dropped, %0d in progress", passes_started,
                      passes_done, passes_dropped, pass_open));
    verdict(passes_done > 0 && pass_min >= PASS_CYCLES && pass_max <= PASS_CYCLES + 1,
            $sformatf("vertical %0d to %0d cycles a line, 26 x 3N + 8 = %0d plus at most one refused write, %0d passes one cycle longer, %0d with a refused write%s",
                      pass_min, pass_max, PASS_CYCLES, late_passes, refused_passes, SEES_REFUSAL ? "" : " (not seen in a netlist)"));
    verdict(timed_passes > 0 && span_max <= LINE_TIMER,
            $sformatf("vertical %0d passes end %0d cycles after the sampling edge of their line or frame start at most, within the %0d-cycle line timer (%0d spare)",
                      timed_passes, span_max, LINE_TIMER, LINE_TIMER - span_max));
    verdict(pass_out_of_bounds == 0, $sformatf("vertical %0d passes out of bounds, or longer with no refused write", pass_out_of_bounds));
    $display("FIGURE vertical_pass_cycles_min %0d", pass_min);
    $display("FIGURE vertical_pass_cycles_max %0d", pass_max);
  endtask
`else
  task automatic test_vertical(input string directory, input string names);
    verdict(0, "vertical: the probes of the vertical pass are not compiled (SIZING_PROBES)");
  endtask
`endif

  // run
  initial begin
    string tests;
    string directory;
    string names;
    string test;
    int first;
    int unsigned seed;

    tests = "registers,vectors,vertical";
    directory = $sformatf("tests/cases/nodes%0d", NODES);
    names = "";
    seed = 1;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("cases=%s", directory));
    void'($value$plusargs("case=%s", names));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("sizing bench: N = %0d, tests %s, cases %s", NODES, tests, directory);

    first = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        test = tests.substr(first, i - 1);
        first = i + 1;
        if (test.len() == 0) continue;
        case (test)
          "registers": test_registers();
          "vectors": run_cases(directory, names != "" ? names : "basic,nodes,node_order,outliers,full_list,workload,load64");
          "vertical": test_vertical(directory, names != "" ? names : "workload,load64");
          default: verdict(0, {"unknown test ", test});
        endcase
      end
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread %0d", latency_max - latency_min);
    end
    if (inputs_total > 0)
      $display("FIGURE pixels_out_per_input %0.4f", real'(outputs_total) / real'(inputs_total));
    $display("FIGURE cycles %0d", edges);
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d of %0d checks failed", errors, checks);
    end
  end

endmodule
