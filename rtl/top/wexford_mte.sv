// Wexford-MTE tunnel engine

module wexford_mte (
  // SerDes lane 0
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [7:0]  rx_data0,
  input  logic        rx_k0,
  output logic [15:0] tx_data0,
  output logic [1:0]  tx_k0,
  output logic        tx_valid0,
  input  logic        tx_ready0,

  // SerDes lane 1
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [7:0]  rx_data1,
  input  logic        rx_k1,
  output logic [15:0] tx_data1,
  output logic [1:0]  tx_k1,
  output logic        tx_valid1,
  input  logic        tx_ready1,

  // SerDes lane 2
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [7:0]  rx_data2,
  input  logic        rx_k2,
  output logic [15:0] tx_data2,
  output logic [1:0]  tx_k2,
  output logic        tx_valid2,
  input  logic        tx_ready2,

  // SerDes lane 3
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [7:0]  rx_data3,
  input  logic        rx_k3,
  output logic [15:0] tx_data3,
  output logic [1:0]  tx_k3,
  output logic        tx_valid3,
  input  logic        tx_ready3,

  // AXI4-Stream ingress
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // AXI4-Stream egress
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Scan
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
