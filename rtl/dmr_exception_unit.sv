module dmr_exception_unit #(
  parameter int GRAY_NODES = 5
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        scan_en,
  input  logic                        rank3_clk,

  input  logic                        enable,
  input  logic                        rewind,
  input  logic [9:0]                  count_next,

  input  logic                        compare_valid,
  input  logic [22:0]                 raster,
  input  logic [2:0][GRAY_NODES-2:0]  node_select,

  output logic                        hit,
  output logic [2:0][6:0]             lower_correction,
  output logic [2:0][6:0]             upper_correction,
  output logic                        stale,
  output logic                        busy,

  input  logic                        exc_req,
  input  logic                        exc_we,
  input  logic [8:0]                  exc_entry,
  input  logic [127:0]                exc_wdata,
  output logic [127:0]                exc_rdata,
  output logic                        exc_rvalid
);

  localparam int NODES = GRAY_NODES;
  localparam int INTERVALS = NODES - 1;
  localparam int CORRECTION_BITS = 21 * NODES;

  function automatic logic [6:0] node_correction(
    input logic [CORRECTION_BITS-1:0] corrections,
    input logic [INTERVALS-1:0]       select,
    input int                         channel,
    input int                         first_node
  );
    node_correction = '0;
    for (int n = 0; n < INTERVALS; n++) begin
      node_correction |= corrections[7*(3*(n + first_node) + channel) +: 7] & {7{select[n]}};
    end
  endfunction

  // queue state, entry e in slot e mod 4
  logic [3:0][22:0]                queue_index;
  logic [3:0][CORRECTION_BITS-1:0] queue_correction;
  logic [3:0]                      head_q;
  logic [9:0]                      consumed_q;
  logic                            head_live_q;

  // head compare
  logic [3:0] index_equal;
  logic [3:0] index_below;
  logic       compare;
  logic       head_hit;
  logic       drop;
  logic       consume;

  for (genvar s = 0; s < 4; s++) begin : g_compare
    assign index_equal[s] = queue_index[s] == raster;
    assign index_below[s] = queue_index[s] < raster;
  end

  assign compare = compare_valid & head_live_q;
  assign head_hit = compare & |(head_q & index_equal);
  assign drop = compare & |(head_q & index_below);
  assign consume = head_hit | drop;

  // An entry at or beyond the count is taken as none left. Both outcomes of
  // the consume are compared ahead so the head loop holds only a mux.
  logic live_after_hold;
  logic live_after_consume;

  assign live_after_hold = consumed_q < count_next;
  assign live_after_consume = (consumed_q + 10'd1) < count_next;

  always_ff @(posedge clk) begin
    if (rewind) begin
      head_q <= 4'b0001;
      consumed_q <= '0;
      head_live_q <= count_next != '0;
    end else begin
      if (consume) begin
        head_q <= {head_q[2:0], head_q[3]};
        consumed_q <= consumed_q + 10'd1;
      end
      head_live_q <= consume ? live_after_consume : live_after_hold;
    end
  end

  // prefetch, one read a cycle while fewer than four entries are held
  logic       active_q;
  logic [2:0] allocated_q;
  logic [8:0] next_entry_q;
  logic       issue;
  logic       read_q;
  logic [8:0] read_entry_q;
  logic       fetched_q;
  logic [1:0] fetched_entry_q;
  logic       fill_q;
  logic [1:0] fill_entry_q;

  assign issue = active_q & (~allocated_q[2] | consume);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= enable & (active_q | rewind);
    end
  end

  always_ff @(posedge clk) begin
    if (rewind) begin
      allocated_q <= '0;
      next_entry_q <= '0;
    end else begin
      allocated_q <= allocated_q + 3'(issue) - 3'(consume);
      next_entry_q <= next_entry_q + 9'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | rewind) begin
      read_q <= 1'b0;
      fetched_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      read_q <= issue;
      fetched_q <= read_q;
      fill_q <= fetched_q;
    end
  end

  always_ff @(posedge clk) begin
    read_entry_q <= next_entry_q;
    fetched_entry_q <= read_entry_q[1:0];
    fill_entry_q <= fetched_entry_q;
  end

`ifdef DMR_WIDE_MEMORIES
  // exception macro, entry e in half e mod 2 of word e div 2, queue reads
  // before register accesses
  logic         macro_enable;
  logic         write_enable;
  logic [7:0]   word_address;
  logic [255:0] write_word;
  logic [255:0] read_data;
  logic         read_valid_q;
  logic         data_clk;
  logic [255:0] data_q;

  assign macro_enable = read_q | exc_req;
  assign write_enable = ~read_q & exc_we;
  assign word_address = read_q ? read_entry_q[8:1] : exc_entry[8:1];

  // A commit writes back the other entry of the word as its read left it.
  assign write_word = exc_entry[0] ? {exc_wdata, data_q[127:0]} : {data_q[255:128], exc_wdata};

  dmr_sram_256x256 u_exc (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable),
    .we      (write_enable),
    .addr    (word_address),
    .wdata   (write_word),
    .rdata   (read_data)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= macro_enable & ~write_enable;
    end
  end

  dmr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid_q | core_rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= read_data;
  end

  // slot fill, one gated slot each
  // below five nodes the bits between the corrections and the index are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]                    fill_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fill_data = fill_entry_q[0] ? data_q[255:128] : data_q[127:0];
`else
  // exception macros, queue reads before register accesses
  logic         even_enable;
  logic         odd_enable;
  logic         write_enable;
  logic [7:0]   word_address;
  logic [127:0] even_read_data;
  logic [127:0] odd_read_data;

  assign even_enable = read_q ? ~read_entry_q[0] : exc_req & ~exc_entry[0];
  assign odd_enable = read_q ? read_entry_q[0] : exc_req & exc_entry[0];
  assign write_enable = ~read_q & exc_we;
  assign word_address = read_q ? read_entry_q[8:1] : exc_entry[8:1];

  dmr_sram_256x128 u_exc_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (even_enable),
    .we      (write_enable),
    .addr    (word_address),
    .wdata   (exc_wdata),
    .rdata   (even_read_data)
  );

  dmr_sram_256x128 u_exc_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (odd_enable),
    .we      (write_enable),
    .addr    (word_address),
    .wdata   (exc_wdata),
    .rdata   (odd_read_data)
  );

  // read data registered beside each macro
  logic         even_read_q;
  logic         odd_read_q;
  logic         even_data_clk;
  logic         odd_data_clk;
  logic [127:0] even_data_q;
  logic [127:0] odd_data_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      even_read_q <= 1'b0;
      odd_read_q <= 1'b0;
    end else begin
      even_read_q <= even_enable & ~write_enable;
      odd_read_q <= odd_enable & ~write_enable;
    end
  end

  dmr_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_read_q | core_rst),
    .test_enable (scan_en),
    .gated_clk   (even_data_clk)
  );

  dmr_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_read_q | core_rst),
    .test_enable (scan_en),
    .gated_clk   (odd_data_clk)
  );

  always_ff @(posedge even_data_clk) begin
    even_data_q <= even_read_data;
  end

  always_ff @(posedge odd_data_clk) begin
    odd_data_q <= odd_read_data;
  end

  // slot fill, one gated slot each
  // below five nodes the bits between the corrections and the index are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]                    fill_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fill_data = fill_entry_q[0] ? odd_data_q : even_data_q;
`endif

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                       slot_clk;
    logic [22:0]                index_q;
    logic [CORRECTION_BITS-1:0] correction_q;

    dmr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((fill_q & (fill_entry_q == 2'(s))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      index_q <= fill_data[127:105];
      correction_q <= fill_data[CORRECTION_BITS-1:0];
    end

    assign queue_index[s] = index_q;
    assign queue_correction[s] = correction_q;
  end

  // head entry corrections at the pixel's two nodes
  logic [CORRECTION_BITS-1:0] head_correction;
  logic [2:0][6:0]            lower_values;
  logic [2:0][6:0]            upper_values;

  always_comb begin
    head_correction = '0;
    for (int s = 0; s < 4; s++) begin
      head_correction |= queue_correction[s] & {CORRECTION_BITS{head_q[s]}};
    end
  end

  for (genvar ch = 0; ch < 3; ch++) begin : g_node
    assign lower_values[ch] = node_correction(head_correction, node_select[ch], ch, 0);
    assign upper_values[ch] = node_correction(head_correction, node_select[ch], ch, 1);
  end

  logic       rank3_hit_q;
  logic [6:0] rank3_exc_lower_r_q;
  logic [6:0] rank3_exc_lower_g_q;
  logic [6:0] rank3_exc_lower_b_q;
  logic [6:0] rank3_exc_upper_r_q;
  logic [6:0] rank3_exc_upper_g_q;
  logic [6:0] rank3_exc_upper_b_q;

  always_ff @(posedge rank3_clk) begin
    rank3_hit_q <= head_hit;
    rank3_exc_lower_r_q <= lower_values[0];
    rank3_exc_lower_g_q <= lower_values[1];
    rank3_exc_lower_b_q <= lower_values[2];
    rank3_exc_upper_r_q <= upper_values[0];
    rank3_exc_upper_g_q <= upper_values[1];
    rank3_exc_upper_b_q <= upper_values[2];
  end

  assign hit = rank3_hit_q;
  assign lower_correction = {rank3_exc_lower_b_q, rank3_exc_lower_g_q, rank3_exc_lower_r_q};
  assign upper_correction = {rank3_exc_upper_b_q, rank3_exc_upper_g_q, rank3_exc_upper_r_q};

  // memory access port
  logic access_q;
  logic access_odd_q;
  logic answer_q;
  logic answer_odd_q;
  logic stale_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_q <= 1'b0;
      answer_q <= 1'b0;
      stale_q <= 1'b0;
    end else begin
      access_q <= exc_req;
      answer_q <= access_q;
      stale_q <= drop;
    end
  end

  always_ff @(posedge clk) begin
    access_odd_q <= exc_entry[0];
    answer_odd_q <= access_odd_q;
  end

`ifdef DMR_WIDE_MEMORIES
  assign exc_rdata = answer_odd_q ? data_q[255:128] : data_q[127:0];
`else
  assign exc_rdata = answer_odd_q ? odd_data_q : even_data_q;
`endif
  assign exc_rvalid = answer_q;
  assign stale = stale_q;
  assign busy = read_q | fetched_q | fill_q;

endmodule
