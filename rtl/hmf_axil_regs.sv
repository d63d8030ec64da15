// AXI4-Lite slave and configuration registers on the divided clock.
module hmf_axil_regs (
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // AXI4-Lite
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // configuration
  output logic [4:0]  depth,
  output logic        frame_err_clear,

  // status, held in the core domain
  input  logic        frame_err,
  input  logic [1:0]  lane_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [15:0] mbist_map,
  input  logic [15:0] blocks_in,
  input  logic [15:0] blocks_out
);

  localparam logic [31:0] ID_VALUE = 32'h484D4601;
  localparam logic [4:0]  DEPTH_RESET = 5'd16;

  // word addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_MBIST_MAP = 6'h03;
  localparam logic [5:0] ADDR_BLOCKS_IN = 6'h04;
  localparam logic [5:0] ADDR_BLOCKS_OUT = 6'h05;

  logic        request_q;
  logic        write_ready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [5:0]  read_addr_q;
  logic [31:0] rdata_q;
  logic [4:0]  depth_q;
  logic        clear_q;

  logic        gclk;
  logic        write_fire;
  logic        read_fire;
  logic [5:0]  write_addr;
  logic [31:0] read_value;

  // CLOCK GATE
  // A request wakes the gate through request_q, which runs on the ungated clock.
  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= s_axil_awvalid | s_axil_wvalid | s_axil_arvalid;
    end
  end

  hmf_clock_gate u_gate (
    .clk_in      (axil_clk),
    .enable      (request_q | write_ready_q | bvalid_q | arready_q | rvalid_q | clear_q),
    .test_enable (test_mode),
    .clk_out     (gclk)
  );

  // WRITE CHANNELS
  // Address and data are taken together, one cycle after both valids are seen.
  assign write_fire = write_ready_q & s_axil_awvalid & s_axil_wvalid;
  assign write_addr = s_axil_awaddr[7:2];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      depth_q <= DEPTH_RESET;
      clear_q <= 1'b0;
    end else begin
      write_ready_q <= !write_ready_q & !bvalid_q & s_axil_awvalid & s_axil_wvalid;
      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (write_fire & (write_addr == ADDR_CTRL) & s_axil_wstrb[0]) begin
        depth_q <= s_axil_wdata[4:0];
      end
      clear_q <= write_fire & (write_addr == ADDR_STATUS) & s_axil_wstrb[0] & s_axil_wdata[0];
    end
  end

  // READ CHANNELS
  // rdata is sampled at the handshake edge, so a write accepted at the same edge is not seen.
  always_comb begin
    read_value = '0;
    case (read_addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[4:0] = depth_q;
      ADDR_STATUS: read_value[4:0] = {mbist_fail, mbist_done, lane_busy, frame_err};
      ADDR_MBIST_MAP: read_value[15:0] = mbist_map;
      ADDR_BLOCKS_IN: read_value[15:0] = blocks_in;
      ADDR_BLOCKS_OUT: read_value[15:0] = blocks_out;
      default: read_value = '0;
    endcase
  end

  assign read_fire = arready_q & s_axil_arvalid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_addr_q <= '0;
      rdata_q <= '0;
    end else begin
      arready_q <= !arready_q & !rvalid_q & s_axil_arvalid;
      if (!arready_q) begin
        read_addr_q <= s_axil_araddr[7:2];
      end
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_value;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready = write_ready_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rvalid = rvalid_q;
  assign depth = depth_q;
  assign frame_err_clear = clear_q;

endmodule
