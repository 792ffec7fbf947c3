`timescale 1ns/1ps

`ifndef DMR_GRAY_NODES
`define DMR_GRAY_NODES 5
`endif

module wide_memories_tb;

  localparam real CLK_PERIOD = 0.888889;
  localparam int LATENCY = 13;
  localparam int NODES = `DMR_GRAY_NODES;
  localparam int ENTRIES = 512;
  localparam int READY_CYCLES = 600;
  localparam int AXI_TIMEOUT = 4000;
  localparam real WATCHDOG_NS = 1.0e6;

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

  localparam int BUSY = 0;
  localparam int READY = 1;
  localparam int FRAME_UNCORRECTED = 8;
  localparam int LINE_INCOMPLETE = 9;
  localparam int EXC_STALE = 11;
  localparam int OUT_OF_FRAME = 12;

  if (NODES < 3 || NODES > 5) begin : g_nodes_range
    $error("DMR_GRAY_NODES is %0d, outside 3 to 5", NODES);
  end

  // word fields
  localparam int CONTROL_BITS = 24 * NODES;
  localparam int CORRECTION_BITS = 21 * NODES;
  localparam logic [127:0] CONTROL_UNUSED = {128{1'b1}} << CONTROL_BITS;
  localparam logic [127:0] ENTRY_UNUSED = ({128{1'b1}} << CORRECTION_BITS) & {23'h0, {105{1'b1}}};

  // reset nodes and reciprocals, rounded half up
  typedef int node_list_t [NODES];
  typedef int interval_list_t [NODES - 1];

  function automatic node_list_t reset_nodes();
    node_list_t nodes;
    for (int n = 0; n < NODES; n++) nodes[n] = $rtoi(1023.0 * n / (NODES - 1) + 0.5);
    return nodes;
  endfunction

  function automatic interval_list_t reset_recips();
    node_list_t nodes;
    interval_list_t recips;
    nodes = reset_nodes();
    for (int k = 0; k < NODES - 1; k++) recips[k] = $rtoi(65536.0 / (nodes[k + 1] - nodes[k]) + 0.5);
    return recips;
  endfunction

  localparam node_list_t GRAY = reset_nodes();
  localparam interval_list_t RECIPROCAL = reset_recips();

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [29:0] pix_in_data = '0;
  logic pix_in_valid = 1'b0;
  logic pix_in_line_start = 1'b0;
  logic pix_in_frame_start = 1'b0;
  logic [35:0] pix_out_data;
  logic pix_out_valid;
  logic pix_out_line_start;
  logic pix_out_frame_start;

  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hf;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  albula_dmr dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .pix_in_data(pix_in_data),
    .pix_in_valid(pix_in_valid),
    .pix_in_line_start(pix_in_line_start),
    .pix_in_frame_start(pix_in_frame_start),
    .pix_out_data(pix_out_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_line_start(pix_out_line_start),
    .pix_out_frame_start(pix_out_frame_start),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // edges are placed at absolute multiples of the half period, so the 1 ps
  // rounding of each delay does not accumulate into the period
  longint half_periods = 0;
  initial begin
    forever begin
      half_periods++;
      #(half_periods * CLK_PERIOD / 2.0 - $realtime);
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  longint clk_edges = 0;
  always @(posedge clk) clk_edges <= clk_edges + 1;

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: no end after %0.0f ns at clk edge %0d", WATCHDOG_NS, clk_edges);
    $display("TEST FAIL");
    $finish;
  end

  // miss accounting
  int misses = 0;
  int test_start_misses = 0;
  string test_name = "";

  task automatic miss(input string text);
    misses++;
    $error("[%s] edge %0d: %s", test_name, clk_edges, text);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_start_misses = misses;
    $display("TEST %s: start at clk edge %0d", name, clk_edges);
  endtask

  task automatic end_test(input string detail);
    int count;
    count = misses - test_start_misses;
    $display("TEST %s: %s, %s", test_name, count == 0 ? "PASS" : $sformatf("FAIL with %0d misses", count), detail);
  endtask

  // axi master
  // register, lanes 0 to 2, control commit, exception commit
  int write_latency_min [4] = '{1000, 1000, 1000, 1000};
  int write_latency_max [4] = '{0, 0, 0, 0};

  task automatic note_latency(input logic [15:0] address, input int cycles);
    int kind;
    if (address < 16'h4000) kind = 0;
    else if (address[3:2] != 2'd3) kind = 1;
    else kind = address >= 16'hA000 ? 3 : 2;
    if (cycles < write_latency_min[kind]) write_latency_min[kind] = cycles;
    if (cycles > write_latency_max[kind]) write_latency_max[kind] = cycles;
  endtask

  int write_accepted_cycle, read_accepted_cycle;

  // one write, one read or both; with read_after_write the read is
  // presented in the cycle after the write's AW and W handshakes
  task automatic axi_access(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                            input bit do_read, input logic [15:0] read_address, input bit read_after_write,
                            output logic [1:0] write_response, output logic [1:0] read_response,
                            output logic [31:0] read_data);
    bit aw_open, w_open, b_open, ar_wait, ar_open, r_open;
    int cycles, accepted;
    aw_open = do_write;
    w_open = do_write;
    b_open = do_write;
    ar_wait = do_read && do_write && read_after_write;
    ar_open = do_read && !ar_wait;
    r_open = do_read;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    if (do_write) begin
      s_axi_awaddr <= write_address;
      s_axi_awvalid <= 1'b1;
      s_axi_wdata <= write_data;
      s_axi_wvalid <= 1'b1;
    end
    if (ar_open) begin
      s_axi_araddr <= read_address;
      s_axi_arvalid <= 1'b1;
    end
    cycles = 0;
    accepted = 0;
    write_accepted_cycle = -1;
    read_accepted_cycle = -2;
    while (b_open || r_open) begin
      @(posedge axi_clk);
      cycles++;
      if (b_open && !aw_open && !w_open && s_axi_bvalid) begin
        b_open = 1'b0;
        write_response = s_axi_bresp;
        if (write_response == OKAY) note_latency(write_address, cycles - accepted);
      end
      if (r_open && !ar_open && !ar_wait && s_axi_rvalid) begin
        r_open = 1'b0;
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
      end
      if (aw_open && s_axi_awready) begin
        aw_open = 1'b0;
        s_axi_awvalid <= 1'b0;
      end
      if (w_open && s_axi_wready) begin
        w_open = 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      if (ar_open && s_axi_arready) begin
        ar_open = 1'b0;
        s_axi_arvalid <= 1'b0;
        read_accepted_cycle = cycles;
      end
      if (do_write && accepted == 0 && !aw_open && !w_open) begin
        accepted = cycles;
        write_accepted_cycle = cycles;
        if (ar_wait) begin
          ar_wait = 1'b0;
          ar_open = 1'b1;
          s_axi_araddr <= read_address;
          s_axi_arvalid <= 1'b1;
        end
      end
      if (cycles > AXI_TIMEOUT) begin
        miss($sformatf("axi access timed out (write %0b at 0x%04h, read %0b at 0x%04h)",
                       do_write, write_address, do_read, read_address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        break;
      end
    end
  endtask

  // accepted and answered cycles of the two writes
  int pair_cycles [4];

  // two writes back to back, the second presented once the first is accepted
  task automatic axi_write_pair(input logic [15:0] first_address, input logic [31:0] first_data,
                                input logic [15:0] second_address, input logic [31:0] second_data,
                                output logic [1:0] first_response, output logic [1:0] second_response);
    bit aw_open, w_open, second;
    int responses, cycles;
    pair_cycles = '{0, 0, 0, 0};
    first_response = 2'bxx;
    second_response = 2'bxx;
    s_axi_awaddr <= first_address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= first_data;
    s_axi_wvalid <= 1'b1;
    aw_open = 1'b1;
    w_open = 1'b1;
    second = 1'b0;
    responses = 0;
    cycles = 0;
    while (responses < 2) begin
      @(posedge axi_clk);
      cycles++;
      if (s_axi_bvalid && (second || (!aw_open && !w_open))) begin
        if (responses == 0) first_response = s_axi_bresp;
        else second_response = s_axi_bresp;
        pair_cycles[1 + 2 * responses] = cycles;
        responses++;
      end
      if (aw_open && s_axi_awready) begin
        aw_open = 1'b0;
        s_axi_awvalid <= 1'b0;
      end
      if (w_open && s_axi_wready) begin
        w_open = 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      if (second && !aw_open && !w_open && pair_cycles[2] == 0) pair_cycles[2] = cycles;
      if (!second && !aw_open && !w_open) begin
        pair_cycles[0] = cycles;
        second = 1'b1;
        aw_open = 1'b1;
        w_open = 1'b1;
        s_axi_awaddr <= second_address;
        s_axi_awvalid <= 1'b1;
        s_axi_wdata <= second_data;
        s_axi_wvalid <= 1'b1;
      end
      if (cycles > AXI_TIMEOUT) begin
        miss("write pair timed out");
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        break;
      end
    end
  endtask

  task automatic write_lane(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] write_response, read_response;
    logic [31:0] read_data;
    axi_access(1'b1, address, data, 1'b0, '0, 1'b0, write_response, read_response, read_data);
    if (write_response !== expected)
      miss($sformatf("write 0x%08h to 0x%04h: response %b, expected %b", data, address, write_response, expected));
  endtask

  task automatic read_lane(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] write_response, read_response;
    axi_access(1'b0, '0, '0, 1'b1, address, 1'b0, write_response, read_response, data);
    if (read_response !== expected)
      miss($sformatf("read of 0x%04h: response %b, expected %b", address, read_response, expected));
    if (expected == SLVERR && data !== '0)
      miss($sformatf("read of 0x%04h: SLVERR with data 0x%08h, expected 0", address, data));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    write_lane(address, data, OKAY);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    read_lane(address, data, OKAY);
  endtask

  // memory map and bench model
  logic [127:0] control_model [6][256];
  bit control_known [6][256];
  logic [127:0] exception_model [ENTRIES];
  bit exception_known [ENTRIES];

  function automatic logic [15:0] control_address(input int m, input int a);
    return 16'h4000 + 16'(m) * 16'h1000 + 16'(a) * 16'd16;
  endfunction

  function automatic logic [15:0] exception_address(input int e);
    return 16'hA000 + 16'(e) * 16'd16;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic write_word(input logic [15:0] base, input logic [127:0] word);
    for (int lane = 0; lane < 4; lane++)
      write_lane(base + 16'(4 * lane), word[32 * lane +: 32], OKAY);
  endtask

  task automatic read_word(input logic [15:0] base, output logic [127:0] word);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      read_lane(base + 16'(4 * lane), data, OKAY);
      word[32 * lane +: 32] = data;
    end
  endtask

  task automatic commit_control(input int m, input int a, input logic [127:0] word);
    write_word(control_address(m, a), word);
    control_model[m][a] = word;
    control_known[m][a] = 1'b1;
  endtask

  task automatic commit_exception(input int e, input logic [127:0] word);
    write_word(exception_address(e), word);
    exception_model[e] = word;
    exception_known[e] = 1'b1;
  endtask

  task automatic check_control(input int m, input int a, input string what);
    logic [127:0] word;
    read_word(control_address(m, a), word);
    if (control_known[m][a] && word !== control_model[m][a])
      miss($sformatf("%s: control macro %0d word %0d reads %h, expected %h", what, m, a, word, control_model[m][a]));
  endtask

  task automatic check_exception(input int e, input string what);
    logic [127:0] word;
    read_word(exception_address(e), word);
    if (exception_known[e] && word !== exception_model[e])
      miss($sformatf("%s: exception entry %0d reads %h, expected %h", what, e, word, exception_model[e]));
  endtask

  // engine control
  task automatic wait_status(input int bit_index, input logic value, input int limit);
    logic [31:0] status;
    longint start;
    start = clk_edges;
    do reg_read(STATUS, status);
    while (status[bit_index] !== value && clk_edges - start < limit);
    if (status[bit_index] !== value) miss($sformatf("STATUS bit %0d not %b after %0d cycles", bit_index, value, limit));
  endtask

  // ready must be seen by any status read issued 600 cycles after the later
  // of the enabling response and the last memory access
  task automatic wait_ready(input longint reference_edge);
    logic [31:0] status;
    longint issued;
    do begin
      issued = clk_edges;
      reg_read(STATUS, status);
    end while (status[READY] !== 1'b1 && issued <= reference_edge + READY_CYCLES);
    if (status[READY] !== 1'b1)
      miss($sformatf("READY still %b in a read issued %0d cycles after enabling", status[READY], issued - reference_edge));
  endtask

  task automatic disable_engine();
    reg_write(CTRL, 32'h0);
    wait_status(BUSY, 1'b0, 4 * READY_CYCLES);
  endtask

  // both halves of one physical word
  task automatic test_halves();
    int word;
    int checks;
    begin_test("a both halves of one word");
    checks = 0;
    for (int p = 0; p < 3; p++) begin
      for (int order = 0; order < 2; order++) begin
        int first, second;
        word = order == 0 ? (p == 0 ? 0 : $urandom_range(1, 127)) : (p == 2 ? 255 : $urandom_range(128, 254));
        first = order == 0 ? 2 * p : 2 * p + 1;
        second = order == 0 ? 2 * p + 1 : 2 * p;
        commit_control(first, word, random_word());
        check_control(first, word, "after the first half");
        commit_control(second, word, random_word());
        check_control(second, word, "after the second half");
        check_control(first, word, "first half after the second half");
        commit_control(first, word, random_word());
        check_control(first, word, "first half rewritten");
        check_control(second, word, "second half after the first half was rewritten");
        commit_control(second, word, random_word());
        check_control(first, word, "first half after the second half was rewritten");
        check_control(second, word, "second half rewritten");
        checks += 8;
      end
    end
    for (int order = 0; order < 2; order++) begin
      for (int pick = 0; pick < 3; pick++) begin
        int k, first, second;
        k = pick == 0 ? 0 : (pick == 1 ? 255 : $urandom_range(1, 254));
        first = order == 0 ? 2 * k : 2 * k + 1;
        second = order == 0 ? 2 * k + 1 : 2 * k;
        commit_exception(first, random_word());
        check_exception(first, "after the first entry");
        commit_exception(second, random_word());
        check_exception(second, "after the second entry");
        check_exception(first, "first entry after the second entry");
        commit_exception(first, random_word());
        check_exception(first, "first entry rewritten");
        check_exception(second, "second entry after the first entry was rewritten");
        commit_exception(second, random_word());
        check_exception(first, "first entry after the second entry was rewritten");
        check_exception(second, "second entry rewritten");
        checks += 8;
      end
    end
    end_test($sformatf("%0d word checks over control pairs 0-1, 2-3, 4-5 and entry pairs", checks));
  endtask

  // read right after a commit
  int same_cycle_reads = 0;
  int overlapped_reads = 0;

  task automatic read_after_commit(input logic [15:0] base, input logic [15:0] sibling_base,
                                   input logic [127:0] word, input logic [127:0] sibling, input int mode, input int lane, input string what);
    logic [1:0] commit_response, write_response, read_response;
    logic [31:0] data;
    logic [15:0] read_base;
    for (int target = 0; target < 2; target++) begin
      logic [127:0] expected;
      for (int staged = 0; staged < 3; staged++) write_lane(base + 16'(4 * staged), word[32 * staged +: 32], OKAY);
      read_base = target == 0 ? base : sibling_base;
      expected = target == 0 ? word : sibling;
      if (mode == 0) begin
        axi_access(1'b1, base + 16'd12, word[127:96], 1'b0, '0, 1'b0, commit_response, read_response, data);
        axi_access(1'b0, '0, '0, 1'b1, read_base + 16'(4 * lane), 1'b0, write_response, read_response, data);
        if (commit_response !== OKAY) miss($sformatf("%s: commit response %b", what, commit_response));
      end else begin
        axi_access(1'b1, base + 16'd12, word[127:96], 1'b1, read_base + 16'(4 * lane), mode == 2,
                   write_response, read_response, data);
        if (write_response !== OKAY) miss($sformatf("%s: commit response %b", what, write_response));
        if (mode == 1 && write_accepted_cycle == read_accepted_cycle) same_cycle_reads++;
        if (mode == 2 && read_accepted_cycle > write_accepted_cycle) overlapped_reads++;
      end
      if (read_response !== OKAY)
        miss($sformatf("%s: read response %b", what, read_response));
      else if (data !== expected[32 * lane +: 32])
        miss($sformatf("%s: %s lane %0d reads %h, expected %h", what, target == 0 ? "own half" : "other half",
                       lane, data, expected[32 * lane +: 32]));
    end
  endtask

  task automatic test_read_after_commit();
    string modes [3] = '{"read after the response", "read with the write", "read after the handshake"};
    begin_test("b read right after a commit");
    for (int mode = 0; mode < 3; mode++) begin
      for (int m = 0; m < 6; m++) begin
        int a, lane;
        logic [127:0] word;
        a = $urandom_range(0, 255);
        lane = (m + mode) % 4;
        if (!control_known[m ^ 1][a]) commit_control(m ^ 1, a, random_word());
        word = random_word();
        read_after_commit(control_address(m, a), control_address(m ^ 1, a), word, control_model[m ^ 1][a],
                          mode, lane, $sformatf("%s, control macro %0d word %0d", modes[mode], m, a));
        control_model[m][a] = word;
        control_known[m][a] = 1'b1;
        check_control(m, a, modes[mode]);
        check_control(m ^ 1, a, modes[mode]);
      end
      for (int pick = 0; pick < 4; pick++) begin
        int e, lane;
        logic [127:0] word;
        e = $urandom_range(0, ENTRIES - 1);
        lane = (pick + mode + 1) % 4;
        if (!exception_known[e ^ 1]) commit_exception(e ^ 1, random_word());
        word = random_word();
        read_after_commit(exception_address(e), exception_address(e ^ 1), word, exception_model[e ^ 1],
                          mode, lane, $sformatf("%s, exception entry %0d", modes[mode], e));
        exception_model[e] = word;
        exception_known[e] = 1'b1;
        check_exception(e, modes[mode]);
        check_exception(e ^ 1, modes[mode]);
      end
    end
    end_test($sformatf("three read timings over six control macros and four entries, %0d of 20 reads with the write accepted in its cycle, %0d of 20 accepted after it",
                       same_cycle_reads, overlapped_reads));
  endtask

  // commit immediately followed by ENABLE
  task automatic test_commit_then_enable();
    logic [1:0] commit_response, enable_response;
    logic [15:0] base;
    logic [127:0] word;
    int m, a, e;
    begin_test("c commit followed by ENABLE");
    for (int variant = 0; variant < 4; variant++) begin
      bit exception;
      exception = variant >= 2;
      m = $urandom_range(0, 5);
      a = $urandom_range(0, 255);
      e = $urandom_range(0, ENTRIES - 1);
      base = exception ? exception_address(e) : control_address(m, a);
      word = random_word();
      for (int staged = 0; staged < 3; staged++) write_lane(base + 16'(4 * staged), word[32 * staged +: 32], OKAY);
      if (variant % 2 == 0) begin
        axi_write_pair(base + 16'd12, word[127:96], CTRL, 32'h1, commit_response, enable_response);
      end else begin
        logic [1:0] unused_response;
        logic [31:0] unused_data;
        axi_access(1'b1, base + 16'd12, word[127:96], 1'b0, '0, 1'b0, commit_response, unused_response, unused_data);
        axi_access(1'b1, CTRL, 32'h1, 1'b0, '0, 1'b0, enable_response, unused_response, unused_data);
      end
      if (variant % 2 == 0)
        $display("  variant %0d: commit accepted in axi cycle %0d, answered %0d, ENABLE accepted %0d, answered %0d",
                 variant, pair_cycles[0], pair_cycles[1], pair_cycles[2], pair_cycles[3]);
      if (commit_response !== OKAY) miss($sformatf("variant %0d: commit response %b", variant, commit_response));
      if (enable_response !== OKAY) miss($sformatf("variant %0d: ENABLE response %b", variant, enable_response));
      wait_ready(clk_edges);
      disable_engine();
      if (exception) begin
        exception_model[e] = word;
        exception_known[e] = 1'b1;
        check_exception(e, $sformatf("variant %0d", variant));
        check_exception(e ^ 1, $sformatf("variant %0d, other entry", variant));
      end else begin
        control_model[m][a] = word;
        control_known[m][a] = 1'b1;
        check_control(m, a, $sformatf("variant %0d", variant));
        check_control(m ^ 1, a, $sformatf("variant %0d, other half", variant));
      end
    end
    end_test("ENABLE presented at the commit's handshake and at its response, control and exception");
  endtask

  // locked accesses
  task automatic test_locked();
    logic [127:0] staged, blocked;
    logic [31:0] data;
    int m, a, e;
    begin_test("d locked accesses");
    m = $urandom_range(0, 5);
    a = $urandom_range(0, 255);
    e = $urandom_range(0, ENTRIES - 1);
    if (!control_known[m][a]) commit_control(m, a, random_word());
    if (!exception_known[e]) commit_exception(e, random_word());
    staged = random_word();
    for (int lane = 0; lane < 3; lane++) write_lane(control_address(m, a) + 16'(4 * lane), staged[32 * lane +: 32], OKAY);

    for (int phase = 0; phase < 2; phase++) begin
      reg_write(CTRL, 32'h1);
      if (phase == 1) wait_ready(clk_edges);
      blocked = ~staged;
      for (int lane = 0; lane < 4; lane++) write_lane(control_address(m, a) + 16'(4 * lane), blocked[32 * lane +: 32], SLVERR);
      for (int lane = 0; lane < 4; lane++) write_lane(exception_address(e) + 16'(4 * lane), blocked[32 * lane +: 32], SLVERR);
      for (int lane = 0; lane < 4; lane++) read_lane(control_address(m, a) + 16'(4 * lane), data, SLVERR);
      for (int lane = 0; lane < 4; lane++) read_lane(exception_address(e) + 16'(4 * lane), data, SLVERR);
      read_lane(control_address(5, 255) + 16'd8, data, SLVERR);
      read_lane(exception_address(ENTRIES - 1) + 16'd4, data, SLVERR);
      disable_engine();
      check_control(m, a, $sformatf("word after locked writes (%s)", phase == 0 ? "just enabled" : "ready"));
      check_exception(e, $sformatf("entry after locked writes (%s)", phase == 0 ? "just enabled" : "ready"));
    end

    // the staging word must still hold the lanes written before the lock
    write_lane(control_address(m ^ 1, a) + 16'd12, staged[127:96], OKAY);
    control_model[m ^ 1][a] = staged;
    control_known[m ^ 1][a] = 1'b1;
    check_control(m ^ 1, a, "lane-3 commit with lanes staged before the lock");
    check_control(m, a, "other half of the staged commit");
    end_test("locked just after enabling and once ready, staging word kept");
  endtask

  // unused bits
  task automatic test_unused_bits();
    logic [127:0] word;
    begin_test("e unused bits");
    for (int p = 0; p < 3; p++) begin
      for (int pattern = 0; pattern < 3; pattern++) begin
        int a;
        a = $urandom_range(0, 255);
        for (int half = 0; half < 2; half++) begin
          case (pattern)
            0: word = CONTROL_UNUSED;
            1: word = ({16{8'ha5 ^ 8'(half * 8'hff)}} & CONTROL_UNUSED) | (random_word() & ~CONTROL_UNUSED);
            default: begin
              word = {8'($urandom_range(1, 255)), 120'h0} | (random_word() & ~CONTROL_UNUSED);
              if (CONTROL_BITS < 120) word |= random_word() & CONTROL_UNUSED & {8'h00, {120{1'b1}}};
            end
          endcase
          commit_control(2 * p + half, a, word);
        end
        check_control(2 * p, a, $sformatf("bits 127:%0d in half 0", CONTROL_BITS));
        check_control(2 * p + 1, a, $sformatf("bits 127:%0d in half 1", CONTROL_BITS));
      end
    end
    // every bit of an entry is read back, the unused bits under the index included
    for (int pattern = 0; pattern < 3; pattern++) begin
      int k;
      k = $urandom_range(0, ENTRIES / 2 - 1);
      commit_exception(2 * k, pattern == 0 ? '1 : random_word());
      commit_exception(2 * k + 1, pattern == 0 ? {23'h7fffff, 105'h0} | ENTRY_UNUSED : random_word());
      check_exception(2 * k, "all bits of entry 2k");
      check_exception(2 * k + 1, "all bits of entry 2k+1");
    end
    end_test($sformatf("control bits 127:%0d in both halves of each physical macro, all entry bits, %0d of them unused",
                       CONTROL_BITS, 105 - CORRECTION_BITS));
  endtask

  // random map
  // a quarter of the words are staged at another address, of either memory,
  // since only the lane-3 write's address selects the word
  task automatic commit_random(input bit exception, input int m, input int a, input int e);
    logic [127:0] word;
    logic [15:0] base, staging;
    word = random_word();
    base = exception ? exception_address(e) : control_address(m, a);
    staging = base;
    if ($urandom_range(0, 3) == 0)
      staging = $urandom_range(0, 1) ? control_address($urandom_range(0, 5), $urandom_range(0, 255))
                                     : exception_address($urandom_range(0, ENTRIES - 1));
    for (int lane = 0; lane < 3; lane++) write_lane(staging + 16'(4 * lane), word[32 * lane +: 32], OKAY);
    write_lane(base + 16'd12, word[127:96], OKAY);
    if (exception) begin
      exception_model[e] = word;
      exception_known[e] = 1'b1;
    end else begin
      control_model[m][a] = word;
      control_known[m][a] = 1'b1;
    end
  endtask

  task automatic test_random_map();
    int order [$];
    int commits, compared;
    begin_test("f random words");
    for (int round = 0; round < 2; round++) begin
      order.delete();
      for (int e = 0; e < ENTRIES; e++) order.push_back(e);
      order.shuffle();
      foreach (order[i]) commit_random(1'b1, 0, 0, order[i]);
    end

    order.delete();
    for (int i = 0; i < 6 * 256; i++) order.push_back(i);
    order.shuffle();
    foreach (order[i]) commit_random(1'b0, order[i] / 256, order[i] % 256, 0);
    for (int i = 0; i < 1500; i++) commit_random(1'b0, $urandom_range(0, 5), $urandom_range(0, 255), 0);
    commits = 6 * 256 + 1500;

    compared = 0;
    for (int m = 0; m < 6; m++)
      for (int a = 0; a < 256; a++)
        if (control_known[m][a]) begin
          check_control(m, a, "random map");
          compared++;
        end
    for (int e = 0; e < ENTRIES; e++) check_exception(e, "random map");
    end_test($sformatf("%0d control commits, %0d control words and %0d entries compared after %0d entry commits",
                       commits, compared, ENTRIES, 2 * ENTRIES));
  endtask

  // pixel stream
  typedef struct packed {
    longint sampled;
    int index;
    logic [35:0] data;
    logic line_start;
    logic frame_start;
  } expected_t;

  expected_t expected_queue [$];
  bit monitor_on = 1'b0;
  int pixels_checked = 0;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (pix_out_valid === 1'b1) begin
        if (expected_queue.size() == 0) begin
          miss($sformatf("unexpected output pixel %h", pix_out_data));
        end else begin
          expected_t item;
          item = expected_queue.pop_front();
          pixels_checked++;
          if (clk_edges != item.sampled + LATENCY)
            miss($sformatf("pixel %0d out %0d cycles after its input, expected %0d", item.index,
                           clk_edges - item.sampled, LATENCY));
          if (pix_out_data !== item.data || pix_out_line_start !== item.line_start ||
              pix_out_frame_start !== item.frame_start)
            miss($sformatf("pixel %0d: out %h ls %b fs %b, expected %h ls %b fs %b", item.index, pix_out_data,
                           pix_out_line_start, pix_out_frame_start, item.data, item.line_start, item.frame_start));
        end
      end else if (pix_out_valid !== 1'b0) begin
        miss($sformatf("pix_out_valid is %b", pix_out_valid));
      end else if (pix_out_data !== '0 || pix_out_line_start !== 1'b0 || pix_out_frame_start !== 1'b0) begin
        miss($sformatf("idle output not zero: %h %b %b", pix_out_data, pix_out_line_start, pix_out_frame_start));
      end
    end
  end

  function automatic int correct_channel(input int v, input int corrections [NODES]);
    int k, d, f, s0, s1, blend, out;
    k = 0;
    for (int n = 1; n <= NODES - 2; n++) if (GRAY[n] <= v) k++;
    d = v - GRAY[k];
    if (d < 0) f = 0;
    else begin
      f = (d * RECIPROCAL[k] + 8) >>> 4;
      if (f > 4096) f = 4096;
    end
    s0 = corrections[k] * 16;
    s1 = corrections[k + 1] * 16;
    blend = s0 + (((s1 - s0) * f + 2048) >>> 12);
    out = 4 * v + ((blend + 8) >>> 4);
    if (out < 0) out = 0;
    if (out > 4095) out = 4095;
    return out;
  endfunction

  function automatic logic [35:0] outlier_output(input logic [29:0] pixel, input logic [127:0] entry);
    logic [35:0] result;
    for (int ch = 0; ch < 3; ch++) begin
      int corrections [NODES];
      int v;
      for (int n = 0; n < NODES; n++) corrections[n] = int'($signed(entry[7 * (3 * n + ch) +: 7]));
      v = int'(pixel[10 * (2 - ch) +: 10]);
      result[12 * (2 - ch) +: 12] = 12'(correct_channel(v, corrections));
    end
    return result;
  endfunction

  function automatic logic [35:0] plain_output(input logic [29:0] pixel);
    return {pixel[29:20], 2'b00, pixel[19:10], 2'b00, pixel[9:0], 2'b00};
  endfunction

  function automatic logic [127:0] make_entry(input int index, input int constant, input bit random_values);
    logic [127:0] entry;
    entry = '0;
    entry[127:105] = 23'(index);
    for (int field = 0; field < 3 * NODES; field++)
      entry[7 * field +: 7] = random_values ? 7'($urandom) : 7'(constant);
    if (ENTRY_UNUSED != '0) entry |= (random_values ? random_word() : '1) & ENTRY_UNUSED;
    return entry;
  endfunction

  localparam int WIDTH = 512;
  localparam int HEIGHT = 2;
  localparam int OUTLIERS = 25;
  localparam int OUTLIER_INDEX [OUTLIERS] = '{0, 1, 2, 40, 100, 101, 250, 300, 301,
                                              505, 506, 507, 508, 509, 510, 511, 512, 513, 514,
                                              700, 701, 702, 703, 1022, 1023};

  logic [127:0] frame_entries [OUTLIERS];
  int outliers_changed = 0;
  int outliers_seen = 0;

  task automatic run_frame(input bit corrected);
    int next;
    next = 0;
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        expected_t item;
        logic [29:0] pixel;
        int index;
        index = y * WIDTH + x;
        pixel = {10'($urandom), 10'($urandom), 10'($urandom)};
        if (next < OUTLIERS && OUTLIER_INDEX[next] == index && next % 5 == 4) pixel = {10'd1023, 10'd0, 10'd600};
        @(posedge clk);
        pix_in_valid <= 1'b1;
        pix_in_data <= pixel;
        pix_in_line_start <= (x == 0);
        pix_in_frame_start <= (x == 0 && y == 0);
        item.sampled = clk_edges + 1;
        item.index = index;
        item.line_start = x == 0;
        item.frame_start = x == 0 && y == 0;
        item.data = plain_output(pixel);
        if (next < OUTLIERS && OUTLIER_INDEX[next] == index) begin
          if (corrected) begin
            item.data = outlier_output(pixel, frame_entries[next]);
            outliers_seen++;
            if (item.data != plain_output(pixel)) outliers_changed++;
          end
          next++;
        end
        expected_queue.push_back(item);
      end
    end
    @(posedge clk);
    pix_in_valid <= 1'b0;
    pix_in_data <= '0;
    pix_in_line_start <= 1'b0;
    pix_in_frame_start <= 1'b0;
    repeat (LATENCY + 8) @(posedge clk);
    if (expected_queue.size() != 0) begin
      miss($sformatf("%0d pixels never came out", expected_queue.size()));
      expected_queue.delete();
    end
  endtask

  task automatic check_sticky(input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[FRAME_UNCORRECTED] !== 1'b0 || status[LINE_INCOMPLETE] !== 1'b0 ||
        status[EXC_STALE] !== 1'b0 || status[OUT_OF_FRAME] !== 1'b0)
      miss($sformatf("%s: STATUS 0x%08h has a sticky flag set", what, status));
  endtask

  task automatic test_exceptions();
    int grid_words;
    begin_test("g exceptions on the pixel stream");

    // zero grid, unused bits set
    grid_words = 0;
    for (int row = 0; row < 53; row++)
      for (int c = 0; c < 26; c++) begin
        commit_control(row % 6, (row / 6) * 26 + c, CONTROL_UNUSED);
        grid_words++;
      end

    for (int i = 0; i < OUTLIERS; i++) begin
      int constant;
      constant = i == 3 ? 5 : (i == 6 ? -7 : 0);
      frame_entries[i] = make_entry(OUTLIER_INDEX[i], constant, constant == 0);
      commit_exception(i, frame_entries[i]);
    end
    for (int i = 0; i < OUTLIERS; i++) check_exception(i, "frame list");

    reg_write(FRAME_WIDTH, WIDTH);
    reg_write(FRAME_HEIGHT, HEIGHT);
    reg_write(EXC_COUNT, OUTLIERS);
    reg_write(STATUS, 32'h3f00);
    reg_write(CTRL, 32'h3);
    wait_ready(clk_edges);
    monitor_on = 1'b1;
    run_frame(1'b1);
    check_sticky("first frame");

    // the next frame follows the rewind after a short gap
    run_frame(1'b1);
    check_sticky("second frame");

    disable_engine();
    run_frame(1'b0);
    check_sticky("uncorrected frame");
    monitor_on = 1'b0;
    end_test($sformatf("%0d pixels checked, %0d outliers corrected of which %0d changed, %0d grid words zero with bits 127:%0d set, entry bits %s",
                       pixels_checked, outliers_seen, outliers_changed, grid_words, CONTROL_BITS,
                       ENTRY_UNUSED == '0 ? "all used" : $sformatf("104:%0d set", CORRECTION_BITS)));
  endtask

  // reset around a commit
  localparam int PULSE_CYCLES = 8;
  localparam int COMMIT_GAP = 8;
  localparam int TRIAL_LIMIT = 600;

  function automatic longint edge_at(input realtime t);
    return longint'(t / CLK_PERIOD - 0.5);
  endfunction

  // axi_clk rises with the even clk edges
  function automatic longint axi_edge_from(input longint clk_edge);
    return clk_edge + clk_edge % 2;
  endfunction

  function automatic string relative(input longint edges);
    return edges < 0 ? $sformatf("%0d", edges) : $sformatf("+%0d", edges);
  endfunction

  function automatic string zero_lanes(input logic [127:0] word, input logic [127:0] expected);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++)
      if (word[32 * lane +: 32] === 32'h0 && expected[32 * lane +: 32] !== 32'h0) text = {text, $sformatf(" %0d", lane)};
    return text == "" ? "" : {", zero in lanes", text};
  endfunction

  // commit presented at clk edge present, with rst_n first sampled low at
  // edge present + offset when pulse is set
  task automatic commit_around_reset(input logic [15:0] base, input logic [127:0] word, input bit pulse,
                                     input int offset, output longint present, output longint handshake,
                                     output longint answered, output logic [1:0] response);
    longint first_low, seen, release_edge, ready_edge, rise, e;
    realtime pulse_at;
    bit aw_open, w_open, withdrawn;
    int high_samples;

    for (int lane = 0; lane < 3; lane++) write_lane(base + 16'(4 * lane), word[32 * lane +: 32], OKAY);
    @(posedge axi_clk);
    present = edge_at($realtime) + 2 * COMMIT_GAP;
    first_low = present + offset;
    seen = axi_edge_from(first_low + 2);
    release_edge = first_low + PULSE_CYCLES;
    ready_edge = axi_edge_from(release_edge + 5);
    // rst_n falls a quarter period before the clk edge that is to sample it low
    pulse_at = (first_low + 0.25) * CLK_PERIOD;
    if (pulse)
      fork
        begin
          #(pulse_at - $realtime);
          rst_n = 1'b0;
          #(PULSE_CYCLES * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join_none

    while (edge_at($realtime) < present - 2) @(posedge axi_clk);
    s_axi_awaddr <= base + 16'd12;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= word[127:96];
    s_axi_wvalid <= 1'b1;
    aw_open = 1'b1;
    w_open = 1'b1;
    withdrawn = 1'b0;
    handshake = -1;
    answered = -1;
    response = 2'bxx;
    rise = -1;
    high_samples = 0;
    do begin
      @(posedge axi_clk);
      e = edge_at($realtime);
      if (handshake >= 0 && answered < 0 && s_axi_bvalid === 1'b1) begin
        answered = e;
        response = s_axi_bresp;
      end
      if (!withdrawn) begin
        if (aw_open && s_axi_awready === 1'b1) begin
          aw_open = 1'b0;
          s_axi_awvalid <= 1'b0;
        end
        if (w_open && s_axi_wready === 1'b1) begin
          w_open = 1'b0;
          s_axi_wvalid <= 1'b0;
        end
        if (handshake < 0 && !aw_open && !w_open) handshake = e;
        // a write still open once the reset is seen is withdrawn, since after
        // the reset it would commit the cleared staging word
        if (handshake < 0 && pulse && e >= seen) begin
          if (aw_open != w_open)
            miss($sformatf("offset %0d: only %s of the lane-3 write accepted", offset, aw_open ? "W" : "AW"));
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          withdrawn = 1'b1;
        end
      end
      if (pulse) begin
        if (e >= seen + 2 && e <= ready_edge &&
            (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
          high_samples++;
        if (rise < 0 && e >= release_edge && s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1)
          rise = e;
      end
    end while ((!(answered >= 0 || withdrawn) || (pulse && rise < 0)) && e < present + TRIAL_LIMIT);

    if (pulse && high_samples > 0)
      miss($sformatf("offset %0d: ready outputs high in %0d samples from edge %s to %s", offset, high_samples,
                     relative(seen + 2 - present), relative(ready_edge - present)));
    if (pulse && rise != ready_edge + 2)
      miss($sformatf("offset %0d: ready outputs first sampled high at edge %s, expected %s", offset,
                     rise < 0 ? "never" : relative(rise - present), relative(ready_edge + 2 - present)));
  endtask

  // Where the early reset is seen after the handshake but before the response,
  // the access may or may not still wait for the core. The core cannot have
  // replied before 4 clk cycles after the commit (7 for an entry), so an
  // earlier reset must give SLVERR and a reset seen once the response is out
  // leaves OKAY. The passage of the reply through the AXI side is not given in
  // cycles, so between those edges either response passes and the trial is
  // printed as open. The commit must take effect in all of them.
  task automatic test_reset_commit();
    int words [2];
    int k, trials, effects, unchanged, open_responses;
    begin_test("h reset around a commit");
    words[0] = $urandom_range(0, 255);
    words[1] = $urandom_range(0, 255);
    k = $urandom_range(0, ENTRIES / 2 - 1);
    trials = 0;
    effects = 0;
    unchanged = 0;
    open_responses = 0;
    for (int target = 0; target < 6; target++) begin
      bit exception;
      int index, a, latency, reply;
      logic [15:0] base, sibling_base;
      logic [127:0] own, other, word, own_read, other_read;
      longint present, handshake, answered;
      logic [1:0] response;
      string what;
      exception = target >= 4;
      index = exception ? 2 * k + target - 4 : (target < 2 ? target : target + 2);
      a = words[target / 2];
      base = exception ? exception_address(index) : control_address(index, a);
      sibling_base = exception ? exception_address(index ^ 1) : control_address(index ^ 1, a);
      what = exception ? $sformatf("entry %0d", index) : $sformatf("control macro %0d word %0d", index, a);
      reply = exception ? 7 : 4;

      // undisturbed commit
      own = random_word();
      other = random_word();
      write_word(sibling_base, other);
      write_word(base, own);
      word = random_word();
      commit_around_reset(base, word, 1'b0, 0, present, handshake, answered, response);
      latency = int'(answered - handshake);
      if (handshake != present || answered < 0 || response !== OKAY) begin
        miss($sformatf("%s without reset: handshake at %s, response %b", what, relative(handshake - present), response));
        latency = 2 * COMMIT_GAP;
      end
      own = word;
      read_word(base, own_read);
      read_word(sibling_base, other_read);
      if (own_read !== own || other_read !== other)
        miss($sformatf("%s without reset: reads %h and %h, expected %h and %h", what, own_read, other_read, own, other));
      $display("  %s: handshake at +0, OKAY at %s without reset", what, relative(latency));

      for (int offset = -8; offset <= latency + 3; offset++) begin
        longint seen;
        int delta;
        bit effect, open_response;
        logic [1:0] expected;
        string answer, outcome, phase;
        word = random_word();
        commit_around_reset(base, word, 1'b1, offset, present, handshake, answered, response);
        read_word(base, own_read);
        read_word(sibling_base, other_read);

        // expectation
        seen = axi_edge_from(present + offset + 2);
        delta = int'(seen - present);
        effect = delta > 0;
        open_response = 1'b0;
        expected = SLVERR;
        if (delta > 0 && delta >= latency) expected = OKAY;
        else if (delta > 0 && delta >= reply) open_response = 1'b1;

        // handshake and response
        if (delta < 0 && handshake >= 0)
          miss($sformatf("%s, offset %0d: accepted at edge %s, after the early reset was seen at %s", what, offset,
                         relative(handshake - present), relative(delta)));
        if (delta >= 0 && handshake != present)
          miss($sformatf("%s, offset %0d: handshake at %s, expected +0", what, offset,
                         handshake < 0 ? "none" : relative(handshake - present)));
        if (handshake >= 0) begin
          if (answered < 0)
            miss($sformatf("%s, offset %0d: accepted and never answered", what, offset));
          else if (open_response ? (response !== OKAY && response !== SLVERR) : response !== expected)
            miss($sformatf("%s, offset %0d: response %b, expected %s", what, offset, response,
                           open_response ? "OKAY or SLVERR" : (expected == OKAY ? "OKAY" : "SLVERR")));
          else if (!open_response && expected == OKAY && answered != handshake + latency)
            miss($sformatf("%s, offset %0d: OKAY at edge %s, expected %s", what, offset,
                           relative(answered - present), relative(latency)));
        end

        // contents
        if (own_read === word && other_read === other) outcome = "took effect";
        else if (own_read === own && other_read === other) outcome = "no effect";
        else outcome = "corrupt";
        if (other_read !== other)
          miss($sformatf("%s, offset %0d: other half reads %h, expected %h%s", what, offset, other_read, other,
                         zero_lanes(other_read, other)));
        if (own_read !== (effect ? word : own))
          miss($sformatf("%s, offset %0d: reads %h, expected the %s word %h%s", what, offset, own_read,
                         effect ? "new" : "old", effect ? word : own, zero_lanes(own_read, effect ? word : own)));

        trials++;
        if (outcome == "took effect") effects++;
        if (outcome == "no effect") unchanged++;
        if (open_response) open_responses++;
        phase = offset % 2 == 0 ? "on an axi edge" : "between axi edges";
        if (handshake < 0) answer = "no handshake";
        else if (answered < 0) answer = "no response";
        else answer = $sformatf("%s at %s", response === OKAY ? "OKAY" : (response === SLVERR ? "SLVERR" : $sformatf("%b", response)),
                                relative(answered - present));
        $display("  %s, offset %0d %s, seen at %s: %s, %s%s", what, offset, phase, relative(delta), answer, outcome,
                 open_response ? ", response open" : "");

        // carry what the word holds into the next trial
        own = own_read;
        other = other_read;
      end

      if (exception) begin
        exception_model[index] = own;
        exception_model[index ^ 1] = other;
        exception_known[index] = 1'b1;
        exception_known[index ^ 1] = 1'b1;
      end else begin
        control_model[index][a] = own;
        control_model[index ^ 1][a] = other;
        control_known[index][a] = 1'b1;
        control_known[index ^ 1][a] = 1'b1;
      end
    end
    end_test($sformatf("%0d trials over control macros 0, 1, 4, 5 and entries %0d, %0d: %0d took effect, %0d no effect, %0d with the response open",
                       trials, 2 * k, 2 * k + 1, effects, unchanged, open_responses));
  endtask

  // the read-modify-write delays a control commit by 3 clk cycles and an
  // exception commit by 6 against a lane write, at most 2 and 3 axi cycles
  task automatic test_response_timing();
    begin_test("commit response timing");
    if (write_latency_max[2] - write_latency_max[1] > 2 || write_latency_min[2] - write_latency_min[1] > 2)
      miss("control commit answered more than 2 axi cycles after a lane write");
    if (write_latency_max[3] - write_latency_max[1] > 3 || write_latency_min[3] - write_latency_min[1] > 3)
      miss("exception commit answered more than 3 axi cycles after a lane write");
    end_test($sformatf("OKAY responses in axi cycles after acceptance: registers %0d to %0d, lanes 0-2 %0d to %0d, control commit %0d to %0d, exception commit %0d to %0d",
                       write_latency_min[0], write_latency_max[0], write_latency_min[1], write_latency_max[1],
                       write_latency_min[2], write_latency_max[2], write_latency_min[3], write_latency_max[3]));
  endtask

  initial begin
    logic [31:0] data;
    string settings;
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (16) @(posedge axi_clk);

    reg_read(ID, data);
    if (data !== 32'hD3A1_0012) miss($sformatf("ID reads 0x%08h", data));

    begin_test("node registers at reset");
    reg_read(CONFIG, data);
    if (data !== 32'(NODES)) miss($sformatf("CONFIG reads 0x%08h, expected %0d nodes", data, NODES));
    for (int n = 0; n < NODES; n++) begin
      reg_read(GRAY_NODE + 16'(4 * n), data);
      if (data !== 32'(GRAY[n])) miss($sformatf("GRAY_NODE[%0d] reads %0d at reset, expected %0d", n, data, GRAY[n]));
    end
    for (int k = 0; k < NODES - 1; k++) begin
      reg_read(RECIP + 16'(4 * k), data);
      if (data !== 32'(RECIPROCAL[k])) miss($sformatf("RECIP[%0d] reads %0d at reset, expected %0d", k, data, RECIPROCAL[k]));
    end
    read_lane(GRAY_NODE + 16'(4 * NODES), data, SLVERR);
    read_lane(RECIP + 16'(4 * (NODES - 1)), data, SLVERR);
    settings = $sformatf("CONFIG %0d, nodes", NODES);
    foreach (GRAY[n]) settings = {settings, $sformatf(" %0d", GRAY[n])};
    settings = {settings, ", reciprocals"};
    foreach (RECIPROCAL[k]) settings = {settings, $sformatf(" %0d", RECIPROCAL[k])};
    end_test($sformatf("%s, SLVERR at 0x%04h and 0x%04h", settings, GRAY_NODE + 16'(4 * NODES), RECIP + 16'(4 * (NODES - 1))));

    test_halves();
    test_read_after_commit();
    test_unused_bits();
    test_random_map();
    test_commit_then_enable();
    test_locked();
    test_exceptions();
    test_reset_commit();

    test_response_timing();
    $display("run ended at clk edge %0d, %0d misses", clk_edges, misses);
    if (misses == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
