module dmr_regfile #(
  parameter int GRAY_NODES = 5
) (
  input  logic                         clk,
  input  logic                         core_reset,

  input  logic                         request,
  input  logic                         request_write,
  input  logic [15:2]                  request_address,
  input  logic [31:0]                  request_wdata,
  output logic                         reply_valid,
  output logic                         reply_error,
  output logic [31:0]                  reply_rdata,

  input  logic                         update_done,
  input  logic                         engine_busy,
  input  logic                         engine_ready,
  input  logic                         frame_correcting,
  input  logic                         ev_frame_uncorrected,
  input  logic                         ev_line_incomplete,
  input  logic                         ev_node_order,
  input  logic                         ev_exc_stale,
  input  logic                         ev_out_of_frame,

  output logic                         cfg_enable,
  output logic                         cfg_update,
  output logic [10:0]                  cfg_width,
  output logic [11:0]                  cfg_height,
  output logic [9:0]                   cfg_exc_count,
  output logic [10*GRAY_NODES-1:0]     cfg_nodes,
  output logic [16*(GRAY_NODES-1)-1:0] cfg_recips
);

  localparam int Intervals = GRAY_NODES - 1;

  // reset values, rounded half up
  function automatic logic [9:0] node_reset(int node);
    return 10'((2 * 1023 * node + Intervals) / (2 * Intervals));
  endfunction

  function automatic logic [15:0] recip_reset(int interval);
    int spacing;
    spacing = int'(node_reset(interval + 1)) - int'(node_reset(interval));
    return 16'((2 * 65536 + spacing) / (2 * spacing));
  endfunction

  // decode
  logic       memory_space;
  logic       register_space;
  logic [4:0] index;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_width;
  logic       hit_height;
  logic       hit_count;
  logic       hit_config;
  logic       hit_node;
  logic       hit_recip;
  logic       hit_id;
  logic       hit;
  logic       write;

  assign memory_space = request_address[15] ^ request_address[14];
  assign register_space = request_address[15:7] == 9'd0;
  assign index = request_address[6:2];
  assign hit_ctrl = register_space & (index == 5'd0);
  assign hit_status = register_space & (index == 5'd1);
  assign hit_width = register_space & (index == 5'd2);
  assign hit_height = register_space & (index == 5'd3);
  assign hit_count = register_space & (index == 5'd4);
  assign hit_config = register_space & (index == 5'd5);
  assign hit_node = register_space & (index[4:3] == 2'b01) & (index[2:0] < 3'(GRAY_NODES));
  assign hit_recip = register_space & (index[4:3] == 2'b10) & (index[2:0] < 3'(Intervals));
  assign hit_id = register_space & (index == 5'd6);
  assign hit = hit_ctrl | hit_status | hit_width | hit_height | hit_count | hit_config | hit_node | hit_recip | hit_id;
  assign write = request & request_write & hit;

  // clamped fields, judged on the whole write data
  logic [10:0] width_clamped;
  logic [11:0] height_clamped;
  logic [9:0]  count_clamped;
  logic        width_high;
  logic        width_low;
  logic        height_high;
  logic        height_low;
  logic        count_high;
  logic        clamp_event;

  assign width_high = (request_wdata[31:11] != '0) | (request_wdata[10:0] > 11'd1440);
  assign width_low = (request_wdata[31:11] == '0) & (request_wdata[10:0] < 11'd512);
  assign height_high = (request_wdata[31:12] != '0) | (request_wdata[11:0] > 12'd3200);
  assign height_low = request_wdata == '0;
  assign count_high = (request_wdata[31:10] != '0) | (request_wdata[9:0] > 10'd512);

  always_comb begin
    width_clamped = request_wdata[10:0];
    if (width_high) begin
      width_clamped = 11'd1440;
    end else if (width_low) begin
      width_clamped = 11'd512;
    end
  end

  always_comb begin
    height_clamped = request_wdata[11:0];
    if (height_high) begin
      height_clamped = 12'd3200;
    end else if (height_low) begin
      height_clamped = 12'd1;
    end
  end

  assign count_clamped = count_high ? 10'd512 : request_wdata[9:0];

  assign clamp_event = write & ((hit_width & (width_high | width_low)) | (hit_height & (height_high | height_low)) | (hit_count & count_high));

  // control
  logic enable_q;
  logic update_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_q <= 1'b0;
      update_q <= 1'b0;
    end else begin
      if (write & hit_ctrl) begin
        enable_q <= request_wdata[0];
      end
      if (write & hit_ctrl & request_wdata[1]) begin
        update_q <= 1'b1;
      end else if (update_done) begin
        update_q <= 1'b0;
      end
    end
  end

  // sticky status, set wins over clear
  logic [5:0] sticky_q;
  logic [5:0] sticky_event;
  logic [5:0] sticky_clear;

  assign sticky_event = {clamp_event, ev_out_of_frame, ev_exc_stale, ev_node_order, ev_line_incomplete, ev_frame_uncorrected};
  assign sticky_clear = (write & hit_status) ? request_wdata[13:8] : 6'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sticky_q <= 6'd0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_event;
    end
  end

  // frame settings
  logic [10:0] width_q;
  logic [11:0] height_q;
  logic [9:0]  count_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      width_q <= 11'd1440;
      height_q <= 12'd3200;
      count_q <= 10'd0;
    end else begin
      if (write & hit_width) begin
        width_q <= width_clamped;
      end
      if (write & hit_height) begin
        height_q <= height_clamped;
      end
      if (write & hit_count) begin
        count_q <= count_clamped;
      end
    end
  end

  // gray nodes and reciprocals
  logic [10*GRAY_NODES-1:0] nodes_q;
  logic [16*Intervals-1:0]  recips_q;

  for (genvar node = 0; node < GRAY_NODES; node++) begin : g_node
    always_ff @(posedge clk) begin
      if (core_reset) begin
        nodes_q[10*node+:10] <= node_reset(node);
      end else if (write & hit_node & (index[2:0] == 3'(node))) begin
        nodes_q[10*node+:10] <= request_wdata[9:0];
      end
    end
  end

  for (genvar interval = 0; interval < Intervals; interval++) begin : g_recip
    always_ff @(posedge clk) begin
      if (core_reset) begin
        recips_q[16*interval+:16] <= recip_reset(interval);
      end else if (write & hit_recip & (index[2:0] == 3'(interval))) begin
        recips_q[16*interval+:16] <= request_wdata[15:0];
      end
    end
  end

  // identification, revision from metal-programmable ties
  localparam logic [15:0] ProductCode = 16'hD3A1;
  localparam logic [3:0]  RevisionMajor = 4'd1;
  localparam logic [3:0]  RevisionMinor = 4'd2;
  localparam logic [7:0]  Revision = {RevisionMajor, RevisionMinor};

  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    dmr_metal_tie #(
      .VALUE (Revision[bit_index])
    ) u_tie (
      .value (revision[bit_index])
    );
  end

  // read back
  logic [9:0]  node_read;
  logic [15:0] recip_read;
  logic [31:0] read_data;

  always_comb begin
    node_read = 10'd0;
    for (int node = 0; node < GRAY_NODES; node++) begin
      if (index[2:0] == 3'(node)) begin
        node_read = nodes_q[10*node+:10];
      end
    end
  end

  always_comb begin
    recip_read = 16'd0;
    for (int interval = 0; interval < Intervals; interval++) begin
      if (index[2:0] == 3'(interval)) begin
        recip_read = recips_q[16*interval+:16];
      end
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (hit_ctrl) begin
      read_data[1:0] = {update_q, enable_q};
    end
    if (hit_status) begin
      read_data[13:8] = sticky_q;
      read_data[2:0] = {frame_correcting, engine_ready, engine_busy};
    end
    if (hit_width) begin
      read_data[10:0] = width_q;
    end
    if (hit_height) begin
      read_data[11:0] = height_q;
    end
    if (hit_count) begin
      read_data[9:0] = count_q;
    end
    if (hit_config) begin
      read_data[3:0] = 4'(GRAY_NODES);
    end
    if (hit_node) begin
      read_data[9:0] = node_read;
    end
    if (hit_recip) begin
      read_data[15:0] = recip_read;
    end
    if (hit_id) begin
      read_data = {ProductCode, 8'd0, revision};
    end
  end

  // reply in the request cycle, writes to read-only registers refused
  logic read_only;

  assign read_only = hit_config | hit_id;
  assign reply_valid = request & ~memory_space;
  assign reply_error = ~hit | (request_write & read_only);
  assign reply_rdata = read_data;

  assign cfg_enable = enable_q;
  assign cfg_update = update_q;
  assign cfg_width = width_q;
  assign cfg_height = height_q;
  assign cfg_exc_count = count_q;
  assign cfg_nodes = nodes_q;
  assign cfg_recips = recips_q;

endmodule
