// AXI4-Lite slave
module drx_axi_slave
  import drx_top_pkg::*;
(
  input  logic        aclk,
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core side, registers of the clk domain
  input  logic        core_ready,
  input  logic        write_busy,
  input  logic        write_done,
  input  logic        write_error,
  input  logic        read_busy,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_result,

  output logic        write_request,
  output logic [15:0] write_addr,
  output logic [31:0] write_data,
  output logic        read_request,
  output logic [15:0] read_addr
);

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RESPOND
  } state_t;

  state_t      write_state;
  state_t      write_state_next;
  logic        address_held;
  logic        data_held;
  logic [3:0]  write_strobe;
  logic        address_taken;
  logic        data_taken;
  logic        address_have;
  logic        data_have;
  logic [3:0]  strobe_have;
  logic        write_new;
  logic        write_request_next;
  logic        bvalid_next;
  logic [1:0]  bresp_next;
  logic        address_held_next;
  logic        data_held_next;

  state_t      read_state;
  state_t      read_state_next;
  logic        read_taken;
  logic        read_request_next;
  logic        rvalid_next;
  logic [1:0]  rresp_next;
  logic [31:0] rdata_next;

  // write handshakes
  assign address_taken = axi_awvalid & axi_awready;
  assign data_taken = axi_wvalid & axi_wready;
  assign address_have = address_held | address_taken;
  assign data_have = data_held | data_taken;
  assign strobe_have = data_taken ? axi_wstrb : write_strobe;

  // A new write starts only while the core is out of reset and has no
  // request of an earlier slave reset in hand.
  assign write_new = core_ready & ~write_busy;

  // next write state
  always_comb begin
    write_state_next = write_state;
    write_request_next = 1'b0;
    bvalid_next = axi_bvalid;
    bresp_next = axi_bresp;
    address_held_next = address_have;
    data_held_next = data_have;

    case (write_state)
      IDLE: begin
        if (address_have && data_have) begin
          if (!core_ready || strobe_have != 4'hF) begin
            write_state_next = RESPOND;
            bvalid_next = 1'b1;
            bresp_next = RESP_SLVERR;
          end else begin
            write_state_next = CORE;
            write_request_next = 1'b1;
          end
        end
      end

      CORE: begin
        if (write_done) begin
          write_state_next = RESPOND;
          bvalid_next = 1'b1;
          bresp_next = write_error ? RESP_SLVERR : RESP_OKAY;
        end else if (!core_ready) begin
          write_state_next = RESPOND;
          bvalid_next = 1'b1;
          bresp_next = RESP_SLVERR;
        end
      end

      default: begin
        if (axi_bready) begin
          write_state_next = IDLE;
          bvalid_next = 1'b0;
          address_held_next = 1'b0;
          data_held_next = 1'b0;
        end
      end
    endcase
  end

  // write registers
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      write_state <= IDLE;
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      write_request <= 1'b0;
    end else begin
      write_state <= write_state_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_awready <= write_state_next == IDLE && !address_held_next && (data_held_next || write_new);
      axi_wready <= write_state_next == IDLE && !data_held_next && (address_held_next || write_new);
      axi_bvalid <= bvalid_next;
      axi_bresp <= bresp_next;
      write_request <= write_request_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_taken)
      write_addr <= axi_awaddr;
    if (data_taken) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // read handshake
  assign read_taken = axi_arvalid & axi_arready;

  // next read state
  always_comb begin
    read_state_next = read_state;
    read_request_next = 1'b0;
    rvalid_next = axi_rvalid;
    rresp_next = axi_rresp;
    rdata_next = axi_rdata;

    case (read_state)
      IDLE: begin
        if (read_taken) begin
          if (!core_ready) begin
            read_state_next = RESPOND;
            rvalid_next = 1'b1;
            rresp_next = RESP_SLVERR;
            rdata_next = '0;
          end else begin
            read_state_next = CORE;
            read_request_next = 1'b1;
          end
        end
      end

      CORE: begin
        if (read_done) begin
          read_state_next = RESPOND;
          rvalid_next = 1'b1;
          rresp_next = read_error ? RESP_SLVERR : RESP_OKAY;
          rdata_next = read_result;
        end else if (!core_ready) begin
          read_state_next = RESPOND;
          rvalid_next = 1'b1;
          rresp_next = RESP_SLVERR;
          rdata_next = '0;
        end
      end

      default: begin
        if (axi_rready) begin
          read_state_next = IDLE;
          rvalid_next = 1'b0;
        end
      end
    endcase
  end

  // read registers
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      read_state <= IDLE;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      read_request <= 1'b0;
    end else begin
      read_state <= read_state_next;
      axi_arready <= read_state_next == IDLE && core_ready && !read_busy;
      axi_rvalid <= rvalid_next;
      axi_rresp <= rresp_next;
      read_request <= read_request_next;
    end
  end

  always_ff @(posedge aclk) begin
    axi_rdata <= rdata_next;
    if (read_taken)
      read_addr <= axi_araddr;
  end

endmodule
