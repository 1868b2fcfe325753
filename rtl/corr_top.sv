`default_nettype none

module corr_top (
  input  wire logic [11:0] fe_rx_i,
  input  wire logic [11:0] fe_rx_q,
  input  wire logic [11:0] fe_host_i,
  input  wire logic [11:0] fe_host_q,
  input  wire logic        fe_valid,
  input  wire logic        clk_core,
  input  wire logic        rst_n,
  output wire logic [31:0] rpt_data,
  output wire logic        rpt_valid,
  output wire logic        rpt_clk,
  input  wire logic        pclk,
  input  wire logic        presetn,
  input  wire logic        apb_psel,
  input  wire logic        apb_penable,
  input  wire logic        apb_pwrite,
  input  wire logic [15:0] apb_paddr,
  input  wire logic [31:0] apb_pwdata,
  output wire logic [31:0] apb_prdata,
  output wire logic        apb_pready,
  output wire logic        apb_pslverr,
  input  wire logic [7:0]  scan_in,
  output wire logic [7:0]  scan_out,
  input  wire logic        scan_en,
  input  wire logic        test_mode
);

  // Must equal the default of corr_part, which is instantiated without an override.
  localparam int TREE_WIDTH = 32;

  // clocks
  logic clk_div2;
  logic clk_div4;
  // The divider flops take the core reset as a synchronous hold, every other user as an
  // asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_pclk_n;
  logic core_ready;

  clock_gen u_clkgen (
    .clk_core (clk_core),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .clk_div2 (clk_div2),
    .clk_div4 (clk_div4),
    .rpt_clk  (rpt_clk)
  );

  // resets
  reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  // The divided clocks stop low during a reset and start only after the core reset ends, so
  // their synchronizers take the core reset and release two of their own edges later.
  reset_sync u_rst_div2 (
    .clk      (clk_div2),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_div2_n)
  );

  reset_sync u_rst_div4 (
    .clk      (clk_div4),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_div4_n)
  );

  reset_sync u_rst_pclk (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(rst_pclk_n)
  );

  // core reset seen from the APB side, asserted at once and released on pclk
  reset_sync u_rst_core_pclk (
    .clk      (pclk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_ready)
  );

  // input stage
  logic [11:0] sample_rx_i;
  logic [11:0] sample_rx_q;
  logic [11:0] sample_host_i;
  logic [11:0] sample_host_q;
  logic        sample_toggle;
  logic [31:0] sample_count;
  logic        early;
  logic        early_clear;

  input_stage u_input (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .fe_rx_i     (fe_rx_i),
    .fe_rx_q     (fe_rx_q),
    .fe_host_i   (fe_host_i),
    .fe_host_q   (fe_host_q),
    .fe_valid    (fe_valid),
    .early_clear (early_clear),
    .xing_rx_i   (sample_rx_i),
    .xing_rx_q   (sample_rx_q),
    .xing_host_i (sample_host_i),
    .xing_host_q (sample_host_q),
    .xing_toggle (sample_toggle),
    .sample_count(sample_count),
    .early       (early)
  );

  // host canceller
  logic [3:0]  res_i;
  logic [3:0]  res_q;
  logic        res_toggle;
  logic [10:0] gain_ctrl;
  logic [31:0] gain_preset;
  logic [4:0]  peak_shift;
  logic [31:0] gain;
  logic [27:0] res_power;
  logic [15:0] res_windows;

  host_canceller u_canceller (
    .clk             (clk_div2),
    .rst_n           (rst_div2_n),
    .scan_en         (scan_en),
    .rx_i            (sample_rx_i),
    .rx_q            (sample_rx_q),
    .host_i          (sample_host_i),
    .host_q          (sample_host_q),
    .toggle          (sample_toggle),
    .gain_ctrl       (gain_ctrl),
    .gain_preset     (gain_preset),
    .xing_res_i      (res_i),
    .xing_res_q      (res_q),
    .xing_res_toggle (res_toggle),
    .xing_gain_i     (gain[15:0]),
    .xing_gain_q     (gain[31:16]),
    .xing_res_power  (res_power),
    .xing_res_windows(res_windows)
  );

  // Scan boundary registers, one per top chain. Scan insertion stitches the top's flops of chain k
  // ahead of scan_boundary[k], whose output is the scan input of chain k mod 2 of partition k / 2, so
  // the RTL drives each partition's scan input as the stitched netlist does. In functional mode the
  // register only samples scan_in, and the partitions read their scan input only while scan_en is
  // high.
  logic [7:0] scan_boundary;

  always_ff @(posedge clk_core) begin
    scan_boundary <= scan_in;
  end

  // partitions
  logic [3:0]   reg_valid;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [127:0] reg_rdata;
  logic [3:0]   reg_ack;
  logic [3:0]   reg_error;
  logic [3:0]   dump_valid;
  logic [3:0]   dump_sof;
  logic [127:0] dump_data;

  corr_part u_part0 (
    .clk_core  (clk_core),
    .rst_n     (rst_core_n),
    .res_i     (res_i),
    .res_q     (res_q),
    .res_toggle(res_toggle),
    .reg_valid (reg_valid[0]),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata[31:0]),
    .reg_ack   (reg_ack[0]),
    .reg_error (reg_error[0]),
    .dump_valid(dump_valid[0]),
    .dump_sof  (dump_sof[0]),
    .dump_data (dump_data[31:0]),
    .scan_in   (scan_boundary[1:0]),
    .scan_out  (scan_out[1:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  corr_part u_part1 (
    .clk_core  (clk_core),
    .rst_n     (rst_core_n),
    .res_i     (res_i),
    .res_q     (res_q),
    .res_toggle(res_toggle),
    .reg_valid (reg_valid[1]),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata[63:32]),
    .reg_ack   (reg_ack[1]),
    .reg_error (reg_error[1]),
    .dump_valid(dump_valid[1]),
    .dump_sof  (dump_sof[1]),
    .dump_data (dump_data[63:32]),
    .scan_in   (scan_boundary[3:2]),
    .scan_out  (scan_out[3:2]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  corr_part u_part2 (
    .clk_core  (clk_core),
    .rst_n     (rst_core_n),
    .res_i     (res_i),
    .res_q     (res_q),
    .res_toggle(res_toggle),
    .reg_valid (reg_valid[2]),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata[95:64]),
    .reg_ack   (reg_ack[2]),
    .reg_error (reg_error[2]),
    .dump_valid(dump_valid[2]),
    .dump_sof  (dump_sof[2]),
    .dump_data (dump_data[95:64]),
    .scan_in   (scan_boundary[5:4]),
    .scan_out  (scan_out[5:4]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  corr_part u_part3 (
    .clk_core  (clk_core),
    .rst_n     (rst_core_n),
    .res_i     (res_i),
    .res_q     (res_q),
    .res_toggle(res_toggle),
    .reg_valid (reg_valid[3]),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata[127:96]),
    .reg_ack   (reg_ack[3]),
    .reg_error (reg_error[3]),
    .dump_valid(dump_valid[3]),
    .dump_sof  (dump_sof[3]),
    .dump_data (dump_data[127:96]),
    .scan_in   (scan_boundary[7:6]),
    .scan_out  (scan_out[7:6]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // peak unit and report
  peak_unit #(.TREE_WIDTH(TREE_WIDTH)) u_peak (
    .clk       (clk_div4),
    .rst_n     (rst_div4_n),
    .scan_en   (scan_en),
    .dump_valid(dump_valid),
    .dump_sof  (dump_sof),
    .dump_data (dump_data),
    .peak_shift(peak_shift),
    .rpt_data  (rpt_data),
    .rpt_valid (rpt_valid)
  );

  // APB and register hub
  logic        request;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        hub_ack;
  logic [31:0] hub_rdata;
  logic        hub_error;

  apb_bridge u_apb (
    .pclk       (pclk),
    .rst_n      (rst_pclk_n),
    .core_ready (core_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .request    (request),
    .address    (request_address),
    .write_data (request_data),
    .write_flag (request_write),
    .hub_ack    (hub_ack),
    .hub_rdata  (hub_rdata),
    .hub_error  (hub_error)
  );

  reg_hub #(.TREE_WIDTH(TREE_WIDTH)) u_hub (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .ack             (hub_ack),
    .xing_rdata      (hub_rdata),
    .error           (hub_error),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .xing_gain_ctrl  (gain_ctrl),
    .xing_gain_preset(gain_preset),
    .xing_peak_shift (peak_shift),
    .gain            (gain),
    .res_power       (res_power),
    .res_windows     (res_windows),
    .sample_count    (sample_count),
    .early           (early),
    .early_clear     (early_clear)
  );

endmodule

`default_nettype wire
