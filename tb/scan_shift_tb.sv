`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
`ifdef DMR_WIDE_MEMORIES
  localparam int MEMORIES = 5;
`else
  localparam int MEMORIES = 9;
`endif

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [35:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_line_start;
  logic        pix_out_frame_start;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // shift mode, both clocks at 200 MHz and in phase
  always #2.5 clk = ~clk;
  always #2.5 axi_clk = ~axi_clk;

  albula_dmr dut (
    .clk                 (clk),
    .axi_clk             (axi_clk),
    .rst_n               (1'b1),
    .axi_rst_n           (1'b1),
    .pix_in_data         (30'd0),
    .pix_in_valid        (1'b0),
    .pix_in_line_start   (1'b0),
    .pix_in_frame_start  (1'b0),
    .pix_out_data        (pix_out_data),
    .pix_out_valid       (pix_out_valid),
    .pix_out_line_start  (pix_out_line_start),
    .pix_out_frame_start (pix_out_frame_start),
    .s_axi_awaddr        (16'd0),
    .s_axi_awvalid       (1'b0),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (32'd0),
    .s_axi_wstrb         (4'd0),
    .s_axi_wvalid        (1'b0),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (1'b0),
    .s_axi_araddr        (16'd0),
    .s_axi_arvalid       (1'b0),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (1'b0),
    .scan_en             (1'b1),
    .scan_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // memory contents
  logic [127:0] table_words [8][256];
  logic [255:0] line_words [64];
  logic [255:0] wide_words [4][256];
  int           errors = 0;

  task automatic fill_table(ref logic [127:0] memory [256], ref logic [127:0] words [256]);
    foreach (memory[address]) begin
      words[address] = {$urandom, $urandom, $urandom, $urandom};
      memory[address] = words[address];
    end
  endtask

  task automatic fill_line(ref logic [255:0] memory [64], ref logic [255:0] words [64]);
    foreach (memory[address]) begin
      words[address] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      memory[address] = words[address];
    end
  endtask

  task automatic check_table(string name, ref logic [127:0] memory [256], ref logic [127:0] words [256]);
    int changed = 0;
    foreach (memory[address]) begin
      if (memory[address] !== words[address]) begin
        if (changed == 0) begin
          $display("memory %s: word %0d is %h, was %h", name, address, memory[address], words[address]);
        end
        changed++;
      end
    end
    $display("memory %s: %0d of 256 words changed", name, changed);
    if (changed > 0) begin
      errors++;
    end
  endtask

  task automatic check_line(string name, ref logic [255:0] memory [64], ref logic [255:0] words [64]);
    int changed = 0;
    foreach (memory[address]) begin
      if (memory[address] !== words[address]) begin
        if (changed == 0) begin
          $display("memory %s: word %0d is %h, was %h", name, address, memory[address], words[address]);
        end
        changed++;
      end
    end
    $display("memory %s: %0d of 64 words changed", name, changed);
    if (changed > 0) begin
      errors++;
    end
  endtask

  task automatic fill_wide(ref logic [255:0] memory [256], ref logic [255:0] words [256]);
    foreach (memory[address]) begin
      words[address] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      memory[address] = words[address];
    end
  endtask

  task automatic check_wide(string name, ref logic [255:0] memory [256], ref logic [255:0] words [256]);
    int changed = 0;
    foreach (memory[address]) begin
      if (memory[address] !== words[address]) begin
        if (changed == 0) begin
          $display("memory %s: word %0d is %h, was %h", name, address, memory[address], words[address]);
        end
        changed++;
      end
    end
    $display("memory %s: %0d of 256 words changed", name, changed);
    if (changed > 0) begin
      errors++;
    end
  endtask

  // The models' arrays are written directly, before the first clock edge,
  // because the memory ports stay closed while scan_en is high.
`ifdef DMR_WIDE_MEMORIES
  task automatic fill_memories();
    fill_wide(dut.\u_cp0.u_macro .mem, wide_words[0]);
    fill_wide(dut.\u_cp1.u_macro .mem, wide_words[1]);
    fill_wide(dut.\u_cp2.u_macro .mem, wide_words[2]);
    fill_wide(dut.\u_pixel_pipe.u_exception_unit.u_exc.u_macro .mem, wide_words[3]);
    fill_line(dut.\u_pixel_pipe.u_column_window.u_line_buffer.u_macro .mem, line_words);
  endtask

  task automatic check_memories();
    check_wide("u_cp0", dut.\u_cp0.u_macro .mem, wide_words[0]);
    check_wide("u_cp1", dut.\u_cp1.u_macro .mem, wide_words[1]);
    check_wide("u_cp2", dut.\u_cp2.u_macro .mem, wide_words[2]);
    check_wide("u_exc", dut.\u_pixel_pipe.u_exception_unit.u_exc.u_macro .mem, wide_words[3]);
    check_line("u_line_buffer", dut.\u_pixel_pipe.u_column_window.u_line_buffer.u_macro .mem, line_words);
  endtask
`else
  task automatic fill_memories();
    fill_table(dut.\u_cp0.u_macro .mem, table_words[0]);
    fill_table(dut.\u_cp1.u_macro .mem, table_words[1]);
    fill_table(dut.\u_cp2.u_macro .mem, table_words[2]);
    fill_table(dut.\u_cp3.u_macro .mem, table_words[3]);
    fill_table(dut.\u_cp4.u_macro .mem, table_words[4]);
    fill_table(dut.\u_cp5.u_macro .mem, table_words[5]);
    fill_table(dut.\u_pixel_pipe.u_exception_unit.u_exc_even.u_macro .mem, table_words[6]);
    fill_table(dut.\u_pixel_pipe.u_exception_unit.u_exc_odd.u_macro .mem, table_words[7]);
    fill_line(dut.\u_pixel_pipe.u_column_window.u_line_buffer.u_macro .mem, line_words);
  endtask

  task automatic check_memories();
    check_table("u_cp0", dut.\u_cp0.u_macro .mem, table_words[0]);
    check_table("u_cp1", dut.\u_cp1.u_macro .mem, table_words[1]);
    check_table("u_cp2", dut.\u_cp2.u_macro .mem, table_words[2]);
    check_table("u_cp3", dut.\u_cp3.u_macro .mem, table_words[3]);
    check_table("u_cp4", dut.\u_cp4.u_macro .mem, table_words[4]);
    check_table("u_cp5", dut.\u_cp5.u_macro .mem, table_words[5]);
    check_table("u_exc_even", dut.\u_pixel_pipe.u_exception_unit.u_exc_even.u_macro .mem, table_words[6]);
    check_table("u_exc_odd", dut.\u_pixel_pipe.u_exception_unit.u_exc_odd.u_macro .mem, table_words[7]);
    check_line("u_line_buffer", dut.\u_pixel_pipe.u_column_window.u_line_buffer.u_macro .mem, line_words);
  endtask
`endif

  // chains as stitched, from the stitch record and the netlist
  scan_record record ();

  // A chain's pattern is its number, one bit a cycle, with a zero above it,
  // over a random sequence common to all chains. Two chains then differ,
  // plain or inverted, within every CODE_BITS cycles, so the snapshots of
  // the flops tell every chain's bits apart at every position. Their number
  // makes a chance match of a flop from another position unlikely.
  localparam int CODE_BITS = $clog2(CHAINS) + 1;
  localparam int SNAPSHOTS = 4 * CODE_BITS;

  function automatic logic pattern_bit(int chain, int cycle, logic common);
    logic [CODE_BITS-1:0] code = CODE_BITS'(chain);
    return code[cycle % CODE_BITS] ^ common;
  endfunction

  // shift record, one bit a chain and cycle
  logic [CHAINS-1:0] shifted_in [];
  logic [CHAINS-1:0] shifted_out [];
  int                length [CHAINS];

  // QN of every recorded flop at the snapshot cycles
  logic              probed [SNAPSHOTS][CHAINS][];
  int                snapshot_cycle [SNAPSHOTS];

  task automatic take_snapshot(int snapshot, int cycle);
    snapshot_cycle[snapshot] = cycle;
    for (int chain = 0; chain < CHAINS; chain++) begin
      probed[snapshot][chain] = new[record.FLOPS[chain]];
      for (int flop = 0; flop < record.FLOPS[chain]; flop++) begin
        probed[snapshot][chain][flop] = record.qn[chain][flop];
      end
    end
  endtask

  // A one is shifted into a chain filled with zeros, and its delay gives the
  // chain length. The chains' own patterns follow it, then zeros until they
  // have left. The snapshots are taken while the patterns fill every chain.
  task automatic shift(int window);
    int cycles = 3 * window + 1;
    int first_snapshot = 2 * window + 2 - SNAPSHOTS;
    logic common;

    shifted_in = new[cycles];
    shifted_out = new[cycles];
    foreach (shifted_in[cycle]) begin
      if (cycle < window) begin
        shifted_in[cycle] = '0;
      end else if (cycle == window) begin
        shifted_in[cycle] = '1;
      end else if (cycle <= 2 * window) begin
        common = 1'($urandom);
        for (int chain = 0; chain < CHAINS; chain++) begin
          shifted_in[cycle][chain] = pattern_bit(chain, cycle, common);
        end
      end else begin
        shifted_in[cycle] = '0;
      end
    end

    foreach (shifted_in[cycle]) begin
      @(negedge clk);
      shifted_out[cycle] = scan_out;
      if (cycle >= first_snapshot && cycle < first_snapshot + SNAPSHOTS) begin
        take_snapshot(cycle - first_snapshot, cycle);
      end
      scan_in = shifted_in[cycle];
    end
  endtask

  // bits of a chain's input that a flop holds after a cycle
  function automatic logic flop_holds(int chain, int flop, int snapshot, logic inverted);
    return shifted_in[snapshot_cycle[snapshot] - 1 - flop][chain] ^ inverted;
  endfunction

  // Every recorded flop must hold its chain's own pattern, delayed by its
  // position and with the polarity of the record. A flop that does not is
  // matched against the other chains at the same position.
  task automatic check_flops(int chain);
    int   differ = 0;
    int   first = -1;
    int   source = -1;
    logic inverted;
    logic same;

    for (int flop = 0; flop < record.FLOPS[chain]; flop++) begin
      inverted = record.QN_INVERTED[chain][flop];
      same = 1'b1;
      for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
        same &= probed[snapshot][chain][flop] === flop_holds(chain, flop, snapshot, inverted);
      end
      if (!same) begin
        first = first < 0 ? flop : first;
        differ++;
      end
    end
    $display("chain %0d: %0d of %0d flops differ from the stitch record", chain, differ, record.FLOPS[chain]);
    if (differ == 0) begin
      return;
    end
    errors++;

    for (int other = 0; other < CHAINS && source < 0; other++) begin
      if (other == chain || first >= record.FLOPS[other]) begin
        continue;
      end
      for (int polarity = 0; polarity < 2 && source < 0; polarity++) begin
        same = 1'b1;
        for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
          same &= probed[snapshot][chain][first] === flop_holds(other, first, snapshot, 1'(polarity));
        end
        source = same ? other : source;
      end
    end
    if (source >= 0) begin
      $display("chain %0d: flop %0d (%s) is the first that differs, and holds the bits of chain %0d",
               chain, first, record.NAMES[chain][first], source);
    end else begin
      $display("chain %0d: flop %0d (%s) is the first that differs, and holds the bits of no chain at that position",
               chain, first, record.NAMES[chain][first]);
    end
  endtask

  // The measured length and polarity must be the record's. Then scan_out
  // must return the chain's own pattern after exactly the recorded length.
  task automatic check_chain(int chain, int window);
    logic background = shifted_out[window][chain];
    int   recorded = record.FLOPS[chain];
    logic inverted = record.OUT_INVERTED[chain];
    int   mismatches = 0;
    int   first_mismatch = -1;
    int   source = -1;

    length[chain] = 0;
    if ($isunknown(background)) begin
      $display("chain %0d: output unknown after %0d cycles of zeros", chain, window);
      errors++;
      return;
    end
    for (int cycle = window + 1; cycle <= 2 * window; cycle++) begin
      if (shifted_out[cycle][chain] !== background) begin
        length[chain] = cycle - window;
        break;
      end
    end
    if (length[chain] == 0) begin
      $display("chain %0d: the one did not arrive within %0d cycles", chain, window);
      errors++;
      return;
    end

    for (int cycle = recorded; cycle < shifted_out.size(); cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - recorded][chain] ^ inverted)) begin
        if (first_mismatch < 0) begin
          first_mismatch = cycle;
        end
        mismatches++;
      end
    end
    $display("chain %0d: %0d flops, %s, %0d of %0d bits differ", chain, length[chain],
             background ? "inverted" : "not inverted", mismatches, shifted_out.size() - recorded);
    if (length[chain] != recorded) begin
      $display("chain %0d: %0d flops shift, the stitch record has %0d", chain, length[chain], recorded);
      errors++;
    end
    if (background != inverted) begin
      $display("chain %0d: scan_out is %s, the stitch record gives %s", chain,
               background ? "inverted" : "not inverted", inverted ? "inverted" : "not inverted");
      errors++;
    end
    if (mismatches == 0) begin
      return;
    end
    errors++;
    $display("chain %0d: first difference at cycle %0d, out %b, expected %b", chain, first_mismatch,
             shifted_out[first_mismatch][chain], shifted_in[first_mismatch - recorded][chain] ^ inverted);
    for (int other = 0; other < CHAINS && source < 0; other++) begin
      if (other == chain) begin
        continue;
      end
      source = other;
      for (int cycle = window + 1 + recorded; cycle <= 2 * window; cycle++) begin
        if (shifted_out[cycle][chain] !== (shifted_in[cycle - recorded][other] ^ inverted)) begin
          source = -1;
          break;
        end
      end
    end
    if (source >= 0) begin
      $display("chain %0d: scan_out returns the pattern of chain %0d", chain, source);
    end
  endtask

  initial begin
    int flops;
    int memories;
    int window;
    int shortest;
    int longest;
    int total;
    int recorded;

    if (!$value$plusargs("scan_flops=%d", flops) || !$value$plusargs("memories=%d", memories)) begin
      $display("scan: +scan_flops and +memories must be given");
      $error("no scan flop or memory count");
      $display("SCAN FAIL");
      $finish;
    end

    // the record against the netlist
    recorded = 0;
    for (int chain = 0; chain < record.CHAINS; chain++) begin
      recorded += record.FLOPS[chain];
    end
    $display("scan record: %0d chains, %0d flops, %0d scan flops in the netlist", record.CHAINS, recorded, flops);
    if (record.CHAINS != CHAINS || recorded != flops) begin
      $error("the stitch record does not match the netlist");
      $display("SCAN FAIL");
      $finish;
    end
    window = ((flops + CHAINS - 1) / CHAINS > record.LONGEST ? (flops + CHAINS - 1) / CHAINS : record.LONGEST) + MARGIN;

    // preload before the first clock edge
    fill_memories();

    shift(window);

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain, window);
      check_flops(chain);
    end

    // balance, and no flop left out
    shortest = length[0];
    longest = length[0];
    total = 0;
    foreach (length[chain]) begin
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end
    $display("chains: %0d to %0d flops, %0d in all, %0d scan flops in the netlist", shortest, longest, total, flops);
    if (longest - shortest > 1) begin
      $display("chains differ by %0d flops", longest - shortest);
      errors++;
    end
    if (total != flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      errors++;
    end

    if (memories != MEMORIES) begin
      $display("memories: the netlist has %0d, the bench checks %0d", memories, MEMORIES);
      errors++;
    end
    check_memories();

    if (errors > 0) begin
      $error("%0d scan checks failed", errors);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
