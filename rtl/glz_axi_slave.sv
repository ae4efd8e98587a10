// AXI4-Lite slave that passes one register access at a time to the core clock domain.
module glz_axi_slave (
  input  logic        axi_aclk,
  input  logic        reset_n,
  input  logic        sync_reset_n,
  input  logic        core_reset_n,         // core reset on axi_aclk, asserted asynchronously
  input  logic        core_sync_reset_n,    // core reset seen on axi_aclk

  // WRITE ADDRESS
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,

  // WRITE DATA
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,

  // WRITE RESPONSE
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,

  // READ ADDRESS
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  // READ DATA
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // CROSSING TO THE REGISTER FILE
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_address,
  output logic [31:0] req_write_data,
  output logic [3:0]  req_strobe,
  input  logic        ack,
  input  logic [31:0] ack_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_full;
  logic [9:0]  aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_full;
  logic [9:0]  ar_address;
  logic        read_older;              // read address taken before the write address
  logic        write_started;
  logic        read_started;
  logic        write_abort;             // write touched by a core reset
  logic        read_abort;
  logic        write_in_flight;
  logic        read_in_flight;
  logic        ack_sync;

  logic        core_ok;
  logic        ready_reset_n;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        write_waiting;
  logic        read_waiting;
  logic        write_fail;
  logic        read_fail;
  logic        link_free;
  logic        issue_write;
  logic        issue_read;
  logic        write_finish;
  logic        read_finish;

  // ACKNOWLEDGE SYNCHRONIZER
  glz_bit_sync u_ack_sync (
    .clk     (axi_aclk),
    .reset_n (reset_n),
    .d       (ack),
    .q       (ack_sync)
  );

  // HANDSHAKES
  assign core_ok = core_sync_reset_n;
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign b_done = axi_bvalid & axi_bready;
  assign r_done = axi_rvalid & axi_rready;

  assign aw_full_next = aw_take | (aw_full & ~b_done);
  assign w_full_next = w_take | (w_full & ~b_done);
  assign ar_full_next = ar_take | (ar_full & ~r_done);

  // ARBITRATION
  assign write_waiting = aw_full & w_full & ~write_started;
  assign read_waiting = ar_full & ~read_started;
  assign write_fail = write_waiting & (write_abort | ~core_ok);
  assign read_fail = read_waiting & (read_abort | ~core_ok);
  assign link_free = ~req & ~ack_sync;

  assign issue_write = link_free & core_ok & write_waiting & ~write_abort & (~read_waiting | read_abort | ~read_older);
  assign issue_read = link_free & core_ok & read_waiting & ~read_abort & ~issue_write;

  // An access in flight ends on the acknowledge, or with SLVERR once the core reset is seen.
  assign write_finish = write_in_flight & (ack_sync | ~core_ok);
  assign read_finish = read_in_flight & (ack_sync | ~core_ok);

  // CHANNEL STATE
  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      read_older <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      if (ar_take) begin
        read_older <= ~(aw_full | aw_take);
      end else if (aw_take) begin
        read_older <= ar_full;
      end
    end
  end

  // READYS
  // The readys are cleared as soon as either reset is asserted, so that no handshake falls while
  // the register file is in reset. core_ok still ends accesses in flight with SLVERR.
  assign ready_reset_n = reset_n & core_reset_n;

  always_ff @(posedge axi_aclk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= core_ok & ~aw_full_next;
      axi_wready <= core_ok & ~w_full_next;
      axi_arready <= core_ok & ~ar_full_next;
    end
  end

  // CAPTURED PAYLOAD
  always_ff @(posedge axi_aclk) begin
    if (aw_take) begin
      aw_address <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strobe <= axi_wstrb;
    end
    if (ar_take) begin
      ar_address <= axi_araddr[11:2];
    end
  end

  // ACCESS STATE
  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      write_started <= 1'b0;
      read_started <= 1'b0;
      write_abort <= 1'b0;
      read_abort <= 1'b0;
      write_in_flight <= 1'b0;
      read_in_flight <= 1'b0;
    end else begin
      if (b_done) begin
        write_started <= 1'b0;
      end else if (issue_write | write_fail) begin
        write_started <= 1'b1;
      end

      if (r_done) begin
        read_started <= 1'b0;
      end else if (issue_read | read_fail) begin
        read_started <= 1'b1;
      end

      if (b_done) begin
        write_abort <= 1'b0;
      end else if (~core_ok & (aw_full | w_full | aw_take | w_take)) begin
        write_abort <= 1'b1;
      end

      if (r_done) begin
        read_abort <= 1'b0;
      end else if (~core_ok & (ar_full | ar_take)) begin
        read_abort <= 1'b1;
      end

      if (issue_write) begin
        write_in_flight <= 1'b1;
      end else if (write_finish) begin
        write_in_flight <= 1'b0;
      end

      if (issue_read) begin
        read_in_flight <= 1'b1;
      end else if (read_finish) begin
        read_in_flight <= 1'b0;
      end
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_fail | write_finish) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= (write_fail | ~core_ok) ? RESP_SLVERR : RESP_OKAY;
    end else if (b_done) begin
      axi_bvalid <= 1'b0;
    end
  end

  // READ RESPONSE
  // While a read is in flight the data register follows the register file every cycle and stops at
  // the acknowledge. The value kept was sampled one cycle before a core reset can clear the source.
  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
    end else if (read_fail | read_finish) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= (read_fail | ~core_ok) ? RESP_SLVERR : RESP_OKAY;
      if (read_fail | ~core_ok) begin
        axi_rdata <= 32'd0;
      end
    end else begin
      if (r_done) begin
        axi_rvalid <= 1'b0;
      end
      if (read_in_flight) begin
        axi_rdata <= ack_read_data;
      end
    end
  end

  // CROSSING LAUNCH
  always_ff @(posedge axi_aclk) begin
    if (!sync_reset_n) begin
      req <= 1'b0;
      req_write <= 1'b0;
      req_address <= 10'd0;
      req_write_data <= 32'd0;
      req_strobe <= 4'd0;
    end else begin
      req <= issue_write | issue_read | (req & ~ack_sync & core_ok);
      if (issue_write | issue_read) begin
        req_write <= issue_write;
        req_address <= issue_write ? aw_address : ar_address;
      end
      if (issue_write) begin
        req_write_data <= w_data;
        req_strobe <= w_strobe;
      end
    end
  end

endmodule
