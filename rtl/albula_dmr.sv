// a derivative with fewer gray nodes sets DMR_GRAY_NODES (3 to 5)
`ifndef DMR_GRAY_NODES
`define DMR_GRAY_NODES 5
`endif

module albula_dmr #(
  parameter int GRAY_NODES = `DMR_GRAY_NODES
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic [29:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_line_start,
  input  logic        pix_in_frame_start,

  output logic [35:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_line_start,
  output logic        pix_out_frame_start,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // the memory words and the value counter of the vertical pass hold five nodes at most
  if (GRAY_NODES < 3 || GRAY_NODES > 5) begin : g_nodes_range
    $fatal(1, "GRAY_NODES is %0d, and the design accepts 3 to 5", GRAY_NODES);
  end

  // resets
  logic core_early_reset;
  logic core_rst;
  logic axi_reset;

  dmr_reset_sync #(
    .DELAY_STAGES (3)
  ) u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (scan_mode),
    .early_reset (core_early_reset),
    .late_reset  (core_rst)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  dmr_reset_sync #(
    .DELAY_STAGES (0)
  ) u_axi_reset (
    .clk         (axi_clk),
    .reset_n     (axi_rst_n),
    .scan_mode   (scan_mode),
    .early_reset (axi_reset),
    .late_reset  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // axi4-lite
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic        reply_valid;
  logic        reply_error;
  logic [31:0] reply_rdata;

  dmr_axi_slave u_axi (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .axi_reset        (axi_reset),
    .clk              (clk),
    .core_early_reset (core_early_reset),
    .core_reset       (core_rst),
    .s_axi_awaddr     (s_axi_awaddr[15:2]),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr[15:2]),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .reply_valid      (reply_valid),
    .reply_error      (reply_error),
    .reply_rdata      (reply_rdata)
  );

  // registers
  logic                         register_reply_valid;
  logic                         register_reply_error;
  logic [31:0]                  register_reply_rdata;
  logic                         cfg_enable;
  logic                         cfg_update;
  logic [10:0]                  cfg_width;
  logic [11:0]                  cfg_height;
  logic [9:0]                   cfg_exc_count;
  logic [10*GRAY_NODES-1:0]     cfg_nodes;
  logic [16*(GRAY_NODES-1)-1:0] cfg_recips;
  logic                         update_done;
  logic                         engine_busy;
  logic                         engine_ready;
  logic                         frame_correcting;
  logic                         ev_frame_uncorrected;
  logic                         ev_line_incomplete;
  logic                         ev_node_order;
  logic                         ev_exc_stale;
  logic                         ev_out_of_frame;

  dmr_regfile #(
    .GRAY_NODES (GRAY_NODES)
  ) u_regfile (
    .clk                  (clk),
    .core_reset           (core_rst),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .reply_valid          (register_reply_valid),
    .reply_error          (register_reply_error),
    .reply_rdata          (register_reply_rdata),
    .update_done          (update_done),
    .engine_busy          (engine_busy),
    .engine_ready         (engine_ready),
    .frame_correcting     (frame_correcting),
    .ev_frame_uncorrected (ev_frame_uncorrected),
    .ev_line_incomplete   (ev_line_incomplete),
    .ev_node_order        (ev_node_order),
    .ev_exc_stale         (ev_exc_stale),
    .ev_out_of_frame      (ev_out_of_frame),
    .cfg_enable           (cfg_enable),
    .cfg_update           (cfg_update),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_exc_count        (cfg_exc_count),
    .cfg_nodes            (cfg_nodes),
    .cfg_recips           (cfg_recips)
  );

  // memory access
  logic         memory_reply_valid;
  logic         memory_reply_error;
  logic [31:0]  memory_reply_rdata;
  logic         mem_idle;
`ifdef DMR_WIDE_MEMORIES
  logic [2:0]   access_ce;
  logic [5:0]   access_select;
`else
  logic [5:0]   access_ce;
`endif
  logic         access_we;
  logic [7:0]   access_address;
  logic [127:0] access_wdata;
  logic [767:0] grid_capture;
  logic         exc_req;
  logic         exc_we;
  logic [8:0]   exc_entry;
  logic [127:0] exc_wdata;
  logic [127:0] exc_rdata;
  logic         exc_rvalid;

  dmr_mem_access u_mem_access (
    .clk             (clk),
    .core_reset      (core_rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .reply_valid     (memory_reply_valid),
    .reply_error     (memory_reply_error),
    .reply_rdata     (memory_reply_rdata),
    .cfg_enable      (cfg_enable),
    .engine_busy     (engine_busy),
    .mem_idle        (mem_idle),
    .grid_ce         (access_ce),
`ifdef DMR_WIDE_MEMORIES
    .grid_select     (access_select),
`endif
    .grid_we         (access_we),
    .grid_address    (access_address),
    .grid_wdata      (access_wdata),
    .grid_capture    (grid_capture),
    .exc_req         (exc_req),
    .exc_we          (exc_we),
    .exc_entry       (exc_entry),
    .exc_wdata       (exc_wdata),
    .exc_rdata       (exc_rdata),
    .exc_rvalid      (exc_rvalid)
  );

  // Register replies come in the request cycle and memory replies later, so they never meet.
  assign reply_valid = register_reply_valid | memory_reply_valid;
  assign reply_error = register_reply_valid ? register_reply_error : memory_reply_error;
  assign reply_rdata = register_reply_valid ? register_reply_rdata : memory_reply_rdata;

  // vertical evaluator
  logic         pass_start;
  logic [11:0]  pass_line;
  logic         pass_abort;
  logic         lb_wr_valid;
  logic [4:0]   lb_wr_col;
  logic [36*GRAY_NODES-1:0] lb_wr_data;
  logic         lb_wr_ready;
`ifdef DMR_WIDE_MEMORIES
  logic [2:0]   cp_ce;
  logic         cp_we;
  logic [23:0]  cp_address;
  logic [767:0] cp_wdata;
  logic [767:0] cp_rdata;
`else
  logic [5:0]   cp_ce;
  logic         cp_we;
  logic [47:0]  cp_address;
  logic [767:0] cp_rdata;
`endif

  dmr_vertical_eval #(
    .GRAY_NODES (GRAY_NODES)
  ) u_vertical_eval (
    .clk            (clk),
    .core_reset     (core_rst),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_line      (pass_line),
    .pass_abort     (pass_abort),
    .lb_wr_valid    (lb_wr_valid),
    .lb_wr_col      (lb_wr_col),
    .lb_wr_data     (lb_wr_data),
    .lb_wr_ready    (lb_wr_ready),
    .access_ce      (access_ce),
    .access_we      (access_we),
    .access_address (access_address),
`ifdef DMR_WIDE_MEMORIES
    .access_select  (access_select),
    .access_wdata   (access_wdata),
`endif
    .grid_capture   (grid_capture),
    .cp_ce          (cp_ce),
    .cp_we          (cp_we),
    .cp_address     (cp_address),
`ifdef DMR_WIDE_MEMORIES
    .cp_wdata       (cp_wdata),
`endif
    .cp_rdata       (cp_rdata)
  );

`ifdef DMR_WIDE_MEMORIES
  // control grid, control macros 2p and 2p + 1 in the halves of u_cp p
  dmr_sram_256x256 u_cp0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[0]),
    .we      (cp_we),
    .addr    (cp_address[7:0]),
    .wdata   (cp_wdata[255:0]),
    .rdata   (cp_rdata[255:0])
  );

  dmr_sram_256x256 u_cp1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[1]),
    .we      (cp_we),
    .addr    (cp_address[15:8]),
    .wdata   (cp_wdata[511:256]),
    .rdata   (cp_rdata[511:256])
  );

  dmr_sram_256x256 u_cp2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[2]),
    .we      (cp_we),
    .addr    (cp_address[23:16]),
    .wdata   (cp_wdata[767:512]),
    .rdata   (cp_rdata[767:512])
  );
`else
  // control grid
  dmr_sram_256x128 u_cp0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[0]),
    .we      (cp_we),
    .addr    (cp_address[7:0]),
    .wdata   (access_wdata),
    .rdata   (cp_rdata[127:0])
  );

  dmr_sram_256x128 u_cp1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[1]),
    .we      (cp_we),
    .addr    (cp_address[15:8]),
    .wdata   (access_wdata),
    .rdata   (cp_rdata[255:128])
  );

  dmr_sram_256x128 u_cp2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[2]),
    .we      (cp_we),
    .addr    (cp_address[23:16]),
    .wdata   (access_wdata),
    .rdata   (cp_rdata[383:256])
  );

  dmr_sram_256x128 u_cp3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[3]),
    .we      (cp_we),
    .addr    (cp_address[31:24]),
    .wdata   (access_wdata),
    .rdata   (cp_rdata[511:384])
  );

  dmr_sram_256x128 u_cp4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[4]),
    .we      (cp_we),
    .addr    (cp_address[39:32]),
    .wdata   (access_wdata),
    .rdata   (cp_rdata[639:512])
  );

  dmr_sram_256x128 u_cp5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cp_ce[5]),
    .we      (cp_we),
    .addr    (cp_address[47:40]),
    .wdata   (access_wdata),
    .rdata   (cp_rdata[767:640])
  );
`endif

  // pixel pipeline
  dmr_pixel_pipe #(
    .GRAY_NODES (GRAY_NODES)
  ) u_pixel_pipe (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .pix_in_data          (pix_in_data),
    .pix_in_valid         (pix_in_valid),
    .pix_in_line_start    (pix_in_line_start),
    .pix_in_frame_start   (pix_in_frame_start),
    .pix_out_data         (pix_out_data),
    .pix_out_valid        (pix_out_valid),
    .pix_out_line_start   (pix_out_line_start),
    .pix_out_frame_start  (pix_out_frame_start),
    .cfg_enable           (cfg_enable),
    .cfg_update           (cfg_update),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_exc_count        (cfg_exc_count),
    .cfg_nodes            (cfg_nodes),
    .cfg_recips           (cfg_recips),
    .mem_idle             (mem_idle),
    .update_done          (update_done),
    .engine_busy          (engine_busy),
    .engine_ready         (engine_ready),
    .frame_correcting     (frame_correcting),
    .ev_frame_uncorrected (ev_frame_uncorrected),
    .ev_line_incomplete   (ev_line_incomplete),
    .ev_node_order        (ev_node_order),
    .ev_exc_stale         (ev_exc_stale),
    .ev_out_of_frame      (ev_out_of_frame),
    .pass_start           (pass_start),
    .pass_line            (pass_line),
    .pass_abort           (pass_abort),
    .lb_wr_valid          (lb_wr_valid),
    .lb_wr_col            (lb_wr_col),
    .lb_wr_data           (lb_wr_data),
    .lb_wr_ready          (lb_wr_ready),
    .exc_req              (exc_req),
    .exc_we               (exc_we),
    .exc_entry            (exc_entry),
    .exc_wdata            (exc_wdata),
    .exc_rdata            (exc_rdata),
    .exc_rvalid           (exc_rvalid)
  );

  // Chains are stitched after placement, which rewires these outputs.
  assign scan_out = 8'd0;

endmodule
