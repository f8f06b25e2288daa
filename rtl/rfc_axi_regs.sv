// ============================================================================
// rfc_axi_regs.sv  AXI4-Lite slave and register map
// ============================================================================

module rfc_axi_regs
  import rfc_pkg::*;
(
  input  logic                        aclk,
  input  logic                        rst_n,

  // Write channels
  input  logic [11:0]                 axi_awaddr,
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  output logic [1:0]                  axi_bresp,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,

  // Read channels
  input  logic [11:0]                 axi_araddr,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,

  // Register fields
  output logic [NUM_CANDIDATES-1:0]   cand_enable,
  output logic                        counters_clear,
  input  logic                        status_idle,
  input  logic                        status_bist_busy,
  input  logic                        status_input_closed,
  input  logic [31:0]                 blocks_in,
  input  logic [31:0]                 blocks_out,
  input  logic [31:0]                 frames_out
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS_IN  = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_OUT = 12'h010;
  localparam logic [11:0] ADDR_FRAMES_OUT = 12'h014;

  localparam logic [31:0] ID_VALUE        = 32'h5246_4301;
  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  // ==========================================================================
  // State
  // ==========================================================================

  logic                        awready_q;
  logic                        aw_full_q;
  logic [11:0]                 aw_addr_q;
  logic                        wready_q;
  logic                        w_full_q;
  logic [31:0]                 w_data_q;
  logic [3:0]                  w_strb_q;
  logic                        bvalid_q;
  logic [1:0]                  bresp_q;

  logic                        arready_q;
  logic                        rvalid_q;
  logic [31:0]                 rdata_q;
  logic [1:0]                  rresp_q;

  logic [NUM_CANDIDATES-1:1]   cand_upper_q;
  logic                        clear_q;

  logic                        aw_accept;
  logic                        w_accept;
  logic                        b_accept;
  logic                        aw_full_next;
  logic                        w_full_next;
  logic                        write_fire;
  logic                        write_mapped;
  logic                        write_ctrl;

  logic                        ar_accept;
  logic                        r_accept;
  logic                        rvalid_next;
  logic                        read_mapped;
  logic [31:0]                 read_value;
  logic [31:0]                 ctrl_value;
  logic [31:0]                 status_value;

  // Handshakes
  assign axi_awready = awready_q & rst_n;
  assign axi_wready  = wready_q & rst_n;
  assign axi_bvalid  = bvalid_q & rst_n;
  assign axi_arready = arready_q & rst_n;
  assign axi_rvalid  = rvalid_q & rst_n;

  assign aw_accept   = axi_awvalid & axi_awready;
  assign w_accept    = axi_wvalid & axi_wready;
  assign b_accept    = axi_bvalid & axi_bready;
  assign ar_accept   = axi_arvalid & axi_arready;
  assign r_accept    = axi_rvalid & axi_rready;

  // ==========================================================================
  // Write
  // ==========================================================================

  // Address and data held until the response is taken
  assign aw_full_next = aw_accept | (aw_full_q & ~b_accept);
  assign w_full_next  = w_accept | (w_full_q & ~b_accept);
  assign write_fire   = aw_full_q & w_full_q & ~bvalid_q;

  always_comb begin
    case (aw_addr_q)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_BLOCKS_IN,
      ADDR_BLOCKS_OUT,
      ADDR_FRAMES_OUT: write_mapped = 1'b1;
      default:         write_mapped = 1'b0;
    endcase
  end

  assign write_ctrl = write_fire & (aw_addr_q == ADDR_CTRL);

  always_ff @(posedge aclk) begin
    if (aw_accept) begin
      aw_addr_q <= axi_awaddr;
    end
  end

  always_ff @(posedge aclk) begin
    if (w_accept) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      awready_q    <= 1'b1;
      aw_full_q    <= 1'b0;
      wready_q     <= 1'b1;
      w_full_q     <= 1'b0;
      bvalid_q     <= 1'b0;
      bresp_q      <= RESP_OKAY;
      cand_upper_q <= '1;
      clear_q      <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      awready_q <= ~aw_full_next;
      w_full_q  <= w_full_next;
      wready_q  <= ~w_full_next;
      clear_q   <= write_ctrl & w_strb_q[1] & w_data_q[8];

      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (b_accept) begin
        bvalid_q <= 1'b0;
      end

      if (write_ctrl & w_strb_q[0]) begin
        cand_upper_q <= w_data_q[NUM_CANDIDATES-1:1];
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  assign rvalid_next  = ar_accept | (rvalid_q & ~r_accept);
  assign ctrl_value   = 32'({cand_upper_q, 1'b1});
  assign status_value = {29'd0, status_input_closed, status_bist_busy, status_idle};

  always_comb begin
    read_mapped = 1'b1;
    case (axi_araddr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = ctrl_value;
      ADDR_STATUS:     read_value = status_value;
      ADDR_BLOCKS_IN:  read_value = blocks_in;
      ADDR_BLOCKS_OUT: read_value = blocks_out;
      ADDR_FRAMES_OUT: read_value = frames_out;
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // Read data is sampled when the address is taken, so a write completing in
  // the same cycle is not yet visible.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
      rdata_q   <= 32'd0;
      rresp_q   <= RESP_OKAY;
    end else begin
      rvalid_q  <= rvalid_next;
      arready_q <= ~rvalid_next;

      if (ar_accept) begin
        rdata_q <= read_value;
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // Outputs
  assign axi_bresp      = bresp_q;
  assign axi_rdata      = rdata_q;
  assign axi_rresp      = rresp_q;
  assign cand_enable    = {cand_upper_q, 1'b1};
  assign counters_clear = clear_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Registers start unknown at power-up, and the reset is synchronized,
  // so a random start can pull rst_n low for a cycle or two. The checks
  // hold once rst_n has been low for four cycles in a row.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge aclk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge aclk) begin
    if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  one_write : assert property (@(posedge aclk) disable iff (!rst_n || !reset_seen) !(aw_accept && aw_full_q));
  one_read  : assert property (@(posedge aclk) disable iff (!rst_n || !reset_seen) !(ar_accept && rvalid_q));

endmodule
