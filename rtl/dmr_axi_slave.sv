module dmr_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_reset,
  input  logic        clk,
  input  logic        core_early_reset,
  input  logic        core_reset,

  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        reply_valid,
  input  logic        reply_error,
  input  logic [31:0] reply_rdata
);

  // axi_clk side state
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        write_address_held_q;
  logic        write_data_held_q;
  logic        read_address_held_q;
  logic [15:2] write_address_q;
  logic [31:0] write_data_q;
  logic [15:2] read_address_q;
  logic        busy_q;
  logic        busy_write_q;
  logic        request_toggle_q;
  logic        reply_seen_q;
  logic        bvalid_q;
  logic        bresp_error_q;
  logic        rvalid_q;
  logic        rresp_error_q;
  logic [31:0] rdata_q;

  // clk side state
  logic        request_seen_q;
  logic        reply_toggle_q;
  logic        reply_error_q;
  logic [31:0] reply_rdata_q;

  // handshakes
  logic write_address_fire;
  logic write_data_fire;
  logic read_address_fire;

  assign write_address_fire = s_axi_awvalid & awready_q;
  assign write_data_fire = s_axi_wvalid & wready_q;
  assign read_address_fire = s_axi_arvalid & arready_q;

  // The early tap and the late core tap together cover the whole core reset as this side sees it.
  logic core_in_reset;

  assign core_in_reset = core_early_reset | core_reset;

  // issue, reply and abort
  logic write_address_have;
  logic write_data_have;
  logic read_address_have;
  logic write_ready;
  logic reply_arrived;
  logic write_replied;
  logic read_replied;
  logic channel_free;
  logic issue_write;
  logic issue_read;
  logic abort_busy;
  logic abort_write_held;
  logic abort_read_held;
  logic write_answered;
  logic read_answered;

  assign write_address_have = write_address_held_q | write_address_fire;
  assign write_data_have = write_data_held_q | write_data_fire;
  assign read_address_have = read_address_held_q | read_address_fire;
  assign write_ready = write_address_have & write_data_have;
  assign reply_arrived = busy_q & (reply_toggle_q ^ reply_seen_q);
  assign write_replied = reply_arrived & busy_write_q;
  assign read_replied = reply_arrived & ~busy_write_q;
  assign channel_free = ~busy_q | reply_arrived;
  assign issue_write = ~core_in_reset & channel_free & write_ready;
  assign issue_read = ~core_in_reset & channel_free & read_address_have & ~write_ready;
  assign abort_busy = core_in_reset & busy_q & ~reply_arrived;
  assign abort_write_held = core_in_reset & write_ready;
  assign abort_read_held = core_in_reset & read_address_have;
  assign write_answered = write_replied | (abort_busy & busy_write_q) | abort_write_held;
  assign read_answered = read_replied | (abort_busy & ~busy_write_q) | abort_read_held;

  // next state
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;
  logic busy_next;
  logic bvalid_next;
  logic rvalid_next;

  assign write_address_held_next = write_address_have & ~issue_write & ~abort_write_held;
  assign write_data_held_next = write_data_have & ~issue_write & ~abort_write_held;
  assign read_address_held_next = read_address_have & ~issue_read & ~abort_read_held;
  assign busy_next = issue_write | issue_read | (busy_q & ~reply_arrived & ~abort_busy);
  assign bvalid_next = write_answered | (bvalid_q & ~s_axi_bready);
  assign rvalid_next = read_answered | (rvalid_q & ~s_axi_rready);

  // channel state
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      write_address_held_q <= 1'b0;
      write_data_held_q <= 1'b0;
      read_address_held_q <= 1'b0;
      busy_q <= 1'b0;
      busy_write_q <= 1'b0;
      request_toggle_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      awready_q <= ~core_in_reset & ~write_address_held_next & ~busy_next & ~bvalid_next;
      wready_q <= ~core_in_reset & ~write_data_held_next & ~busy_next & ~bvalid_next;
      arready_q <= ~core_in_reset & ~read_address_held_next & ~busy_next & ~rvalid_next;
      write_address_held_q <= write_address_held_next;
      write_data_held_q <= write_data_held_next;
      read_address_held_q <= read_address_held_next;
      busy_q <= busy_next;
      if (issue_write | issue_read) begin
        busy_write_q <= issue_write;
        request_toggle_q <= ~request_toggle_q;
      end
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  // captured address and data
  always_ff @(posedge axi_clk) begin
    if (write_address_fire) begin
      write_address_q <= s_axi_awaddr[15:2];
    end
    if (write_data_fire) begin
      write_data_q <= s_axi_wdata;
    end
    if (read_address_fire) begin
      read_address_q <= s_axi_araddr[15:2];
    end
  end

  // responses
  always_ff @(posedge axi_clk) begin
    if (write_answered) begin
      bresp_error_q <= ~write_replied | reply_error_q;
    end
    if (read_answered) begin
      rresp_error_q <= ~read_replied | reply_error_q;
      rdata_q <= read_replied ? reply_rdata_q : 32'd0;
    end
  end

  // The reply toggle is sampled even in reset, so that a reply that lands during either reset is absorbed.
  always_ff @(posedge axi_clk) begin
    reply_seen_q <= reply_toggle_q;
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_arready = arready_q;
  // The synchronizer clears the two valids two edges after the pin falls, and
  // the AXI reset rule wants them low throughout a reset, so the pin itself
  // gates them.
  assign s_axi_bvalid = bvalid_q & axi_rst_n;
  assign s_axi_bresp = {bresp_error_q, 1'b0};
  assign s_axi_rvalid = rvalid_q & axi_rst_n;
  assign s_axi_rresp = {rresp_error_q, 1'b0};
  assign s_axi_rdata = rdata_q;

  // The request registers hold still until the reply, so the core reads them across the clock boundary.
  always_ff @(posedge clk) begin
    request_seen_q <= request_toggle_q;
  end

  assign request = (request_toggle_q ^ request_seen_q) & ~core_reset & ~axi_reset;
  assign request_write = busy_write_q;
  assign request_address = busy_write_q ? write_address_q : read_address_q;
  assign request_wdata = write_data_q;

  // reply to the axi_clk side
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reply_toggle_q <= 1'b0;
    end else if (reply_valid) begin
      reply_toggle_q <= ~reply_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      reply_error_q <= reply_error;
      reply_rdata_q <= reply_rdata;
    end
  end

endmodule
