module dmr_vertical_eval #(
  parameter int GRAY_NODES = 5
) (
  input  logic           clk,
  input  logic           core_reset,
  input  logic           scan_en,

  input  logic           pass_start,
  input  logic [11:0]    pass_line,
  input  logic           pass_abort,

  output logic           lb_wr_valid,
  output logic [4:0]     lb_wr_col,
  output logic [36*GRAY_NODES-1:0] lb_wr_data,
  input  logic           lb_wr_ready,

`ifdef DMR_WIDE_MEMORIES
  input  logic [2:0]     access_ce,
  input  logic           access_we,
  input  logic [7:0]     access_address,
  input  logic [5:0]     access_select,
  input  logic [127:0]   access_wdata,
  output logic [767:0]   grid_capture,

  output logic [2:0]     cp_ce,
  output logic           cp_we,
  output logic [23:0]    cp_address,
  output logic [767:0]   cp_wdata,
  input  logic [767:0]   cp_rdata
`else
  input  logic [5:0]     access_ce,
  input  logic           access_we,
  input  logic [7:0]     access_address,
  output logic [767:0]   grid_capture,

  output logic [5:0]     cp_ce,
  output logic           cp_we,
  output logic [47:0]    cp_address,
  input  logic [767:0]   cp_rdata
`endif
);

  localparam int Values = 3 * GRAY_NODES;

  // pass setup
  logic [3:0] row_div_q;
  logic [2:0] row_mod_q;
  logic [5:0] phase_q;
  logic [2:0] setup_q;

  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      setup_q <= {2'b00, pass_start & ~core_reset};
    end else begin
      setup_q <= {setup_q[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      row_div_q <= 4'(pass_line[11:6] / 6'd6);
      row_mod_q <= 3'(pass_line[11:6] % 6'd6);
      phase_q <= pass_line[5:0];
    end
  end

  // rows r to r + 3 lie in macros (r + j) mod 6
  logic [5:0]  row_active;
  logic [47:0] row_base;
  logic [11:0] tap_macro;

  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      logic [2:0] position;
      logic       wrapped;
      logic [3:0] block;
      position = 3'((macro + 6 - int'(row_mod_q)) % 6);
      wrapped = macro < int'(row_mod_q);
      block = row_div_q + 4'(wrapped);
      row_active[macro] = position < 3'd4;
      row_base[8*macro+:8] = 8'(block * 5'd26);
    end
    for (int index = 0; index < 4; index++) begin
      tap_macro[3*index+:3] = 3'((int'(row_mod_q) + index) % 6);
    end
  end

`ifdef DMR_WIDE_MEMORIES
  // Control macros 2p and 2p + 1 are the halves of physical macro p. Two of
  // four consecutive rows meet in one physical macro only as rows q and
  // q + 1 with q mod 6 even, which have the same word.
  logic [2:0]  word_active;
  logic [23:0] word_base;

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      word_active[macro] = row_active[2*macro] | row_active[2*macro+1];
      word_base[8*macro+:8] = row_active[2*macro] ? row_base[16*macro+:8] : row_base[16*macro+8+:8];
    end
  end

  always_ff @(posedge clk) begin
    if (setup_q[0]) begin
      for (int macro = 0; macro < 3; macro++) begin
        assert (!(row_active[2*macro] && row_active[2*macro+1]) || row_base[16*macro+:8] == row_base[16*macro+8+:8]);
      end
    end
  end

  logic [2:0]  active_q;
`else
  logic [5:0]  active_q;
`endif
  logic [11:0] tap_macro_q;
  logic [47:0] weight_q;
  logic [47:0] weight;

  dmr_basis_table u_basis (
    .phase   (phase_q),
    .weight0 (weight[11:0]),
    .weight1 (weight[23:12]),
    .weight2 (weight[35:24]),
    .weight3 (weight[47:36])
  );

  always_ff @(posedge clk) begin
    if (setup_q[0]) begin
`ifdef DMR_WIDE_MEMORIES
      active_q <= word_active;
`else
      active_q <= row_active;
`endif
      tap_macro_q <= tap_macro;
      weight_q <= weight;
    end
  end

  // select counters
  logic       select_valid_q;
  logic [3:0] select_value_q;
  logic [4:0] select_column_q;
  logic       column_end;
  logic       pass_end;

  assign column_end = select_value_q == 4'(Values - 1);
  assign pass_end = column_end & (select_column_q == 5'd25);

  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      select_valid_q <= 1'b0;
    end else if (setup_q[2]) begin
      select_valid_q <= 1'b1;
    end else if (pass_end) begin
      select_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_q[2]) begin
      select_value_q <= 4'd0;
      select_column_q <= 5'd0;
    end else if (select_valid_q) begin
      select_value_q <= column_end ? 4'd0 : select_value_q + 4'd1;
      if (column_end) begin
        select_column_q <= select_column_q + 5'd1;
      end
    end
  end

  // Reads are issued so that the capture of the next column lands just after the last select of this one.
  logic       read_next;
`ifdef DMR_WIDE_MEMORIES
  logic [2:0]  eval_ce_q;
  logic [23:0] eval_address_q;
`else
  logic [5:0] eval_ce_q;
  logic [47:0] eval_address_q;
`endif

  assign read_next = select_valid_q & (select_value_q == 4'(Values - 3)) & (select_column_q != 5'd25);

`ifdef DMR_WIDE_MEMORIES
  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      eval_ce_q <= 3'd0;
    end else begin
      eval_ce_q <= (setup_q[0] ? word_active : 3'd0) | (read_next ? active_q : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (setup_q[0]) begin
        eval_address_q[8*macro+:8] <= word_base[8*macro+:8];
      end else if (read_next) begin
        eval_address_q[8*macro+:8] <= eval_address_q[8*macro+:8] + 8'd1;
      end
    end
  end

  // macro ports, shared with the memory access unit while the engine is off
  logic [2:0] read_done_q;

  assign cp_ce = eval_ce_q | access_ce;
  assign cp_we = access_we & (|access_ce);

  // A commit's merge loads the staging word into the addressed half of the
  // capture, which then drives the write data.
  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    assign cp_address[8*macro+:8] = access_ce[macro] ? access_address : eval_address_q[8*macro+:8];

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         capture_clk;
      logic [127:0] capture_q;

      dmr_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_done_q[macro] | access_select[2*macro+half]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        capture_q <= access_select[2*macro+half] ? access_wdata : cp_rdata[256*macro+128*half+:128];
      end

      assign grid_capture[256*macro+128*half+:128] = capture_q;
    end
  end

  assign cp_wdata = grid_capture;

  // A commit's read is captured even when the core reset follows it, so
  // that its merged write stores the other half as it was read. The flag
  // clears itself once the reset has cleared the read commands.
  always_ff @(posedge clk) begin
    read_done_q <= cp_ce & ~{3{cp_we}};
  end
`else
  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      eval_ce_q <= 6'd0;
    end else begin
      eval_ce_q <= (setup_q[0] ? row_active : 6'd0) | (read_next ? active_q : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 6; macro++) begin
      if (setup_q[0]) begin
        eval_address_q[8*macro+:8] <= row_base[8*macro+:8];
      end else if (read_next) begin
        eval_address_q[8*macro+:8] <= eval_address_q[8*macro+:8] + 8'd1;
      end
    end
  end

  // macro ports, shared with the memory access unit while the engine is off
  logic [5:0] read_done_q;

  assign cp_ce = eval_ce_q | access_ce;
  assign cp_we = access_we & (|access_ce);

  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    logic         capture_clk;
    logic [127:0] capture_q;

    assign cp_address[8*macro+:8] = access_ce[macro] ? access_address : eval_address_q[8*macro+:8];

    dmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done_q[macro]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= cp_rdata[128*macro+:128];
    end

    assign grid_capture[128*macro+:128] = capture_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_done_q <= 6'd0;
    end else begin
      read_done_q <= cp_ce & ~{6{cp_we}};
    end
  end
`endif

  // field select next to each macro, then the tap rotation
  logic [47:0] field;
  logic [31:0] tap;

  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      field[8*macro+:8] = grid_capture[128*macro+8*select_value_q+:8];
    end
    for (int index = 0; index < 4; index++) begin
      tap[8*index+:8] = '0;
      for (int macro = 0; macro < 6; macro++) begin
        if (tap_macro_q[3*index+:3] == 3'(macro)) begin
          tap[8*index+:8] = field[8*macro+:8];
        end
      end
    end
  end

  logic        tap_valid_q;
  logic [3:0]  tap_value_q;
  logic [31:0] tap_q;

  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      tap_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid_q) begin
      tap_value_q <= select_value_q;
      tap_q <= tap;
    end
  end

  // half products, the weight's low and high six bits
  logic        half_valid_q;
  logic [3:0]  half_value_q;
  logic [55:0] low_half_q;
  logic [55:0] high_half_q;

  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      half_valid_q <= 1'b0;
    end else begin
      half_valid_q <= tap_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid_q) begin
      half_value_q <= tap_value_q;
      for (int index = 0; index < 4; index++) begin
        low_half_q[14*index+:14] <= 14'($signed(tap_q[8*index+:8]) * $signed({1'b0, weight_q[12*index+:6]}));
        high_half_q[14*index+:14] <= 14'($signed(tap_q[8*index+:8]) * $signed({1'b0, weight_q[12*index+6+:6]}));
      end
    end
  end

  // products
  logic        product_valid_q;
  logic [3:0]  product_value_q;
  logic [79:0] product_q;

  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= half_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid_q) begin
      product_value_q <= half_value_q;
      for (int index = 0; index < 4; index++) begin
        product_q[20*index+:20] <= 20'($signed(high_half_q[14*index+:14]) * 20'sd64 + $signed(low_half_q[14*index+:14]));
      end
    end
  end

  // rounded column value
  logic signed [19:0] sum;
  logic [11:0]        value;

  assign sum = $signed(product_q[19:0]) + $signed(product_q[39:20]) + $signed(product_q[59:40]) + $signed(product_q[79:60]) + 20'sd128;
  assign value = 12'(sum >>> 8);

  // register ahead of the slot fanout
  logic        rounded_valid_q;
  logic [3:0]  rounded_value_q;
  logic [11:0] rounded_q;

  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      rounded_valid_q <= 1'b0;
    end else begin
      rounded_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      rounded_value_q <= product_value_q;
      rounded_q <= value;
    end
  end

  // The word is still unwritten when the next column's first value arrives if the
  // line buffer refused it, so that value waits one cycle beside the word.
  logic        write_valid_q;
  logic [4:0]  write_column_q;
  logic        write_waits;
  logic        hold_first;
  logic        held_q;
  logic [11:0] held_value_q;

  assign write_waits = write_valid_q & ~lb_wr_ready;
  assign hold_first = rounded_valid_q & (rounded_value_q == 4'd0) & write_waits;

  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      held_q <= 1'b0;
    end else begin
      held_q <= hold_first;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_first) begin
      held_value_q <= rounded_q;
    end
  end

  for (genvar slot = 0; slot < Values; slot++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [11:0] slot_q;

    if (slot == 0) begin : g_first
      assign slot_load = held_q | (rounded_valid_q & (rounded_value_q == 4'd0) & ~write_waits);
    end else begin : g_other
      assign slot_load = rounded_valid_q & (rounded_value_q == 4'(slot));
    end

    dmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= (slot == 0 && held_q) ? held_value_q : rounded_q;
    end

    assign lb_wr_data[12*slot+:12] = slot_q;
  end

  // The schedule is fixed: the last column is taken 26 * Values + 8 cycles after pass_start, plus
  // one refused cycle at most, because the window fetch never refuses two cycles in a row.
  // line-buffer write
  always_ff @(posedge clk) begin
    if (core_reset | pass_abort | pass_start) begin
      write_valid_q <= 1'b0;
    end else if (rounded_valid_q & (rounded_value_q == 4'(Values - 1))) begin
      write_valid_q <= 1'b1;
    end else if (lb_wr_ready) begin
      write_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_q[0]) begin
      write_column_q <= 5'd0;
    end else if (write_valid_q & lb_wr_ready) begin
      write_column_q <= write_column_q + 5'd1;
    end
  end

  assign lb_wr_valid = write_valid_q;
  assign lb_wr_col = write_column_q;

endmodule
