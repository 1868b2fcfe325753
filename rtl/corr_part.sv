module corr_part #(
  parameter int TREE_WIDTH = 32
) (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire [3:0]   res_i,
  input  wire [3:0]   res_q,
  input  wire         res_toggle,
  input  wire         reg_valid,
  input  wire         reg_write,
  input  wire [9:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire [31:0]  reg_rdata,
  output wire         reg_ack,
  output wire         reg_error,
  output wire         dump_valid,
  output wire         dump_sof,
  output wire [31:0]  dump_data,
  // scan chains are stitched after synthesis, test_mode has no use inside the partition
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,
  input  wire         scan_en,
  input  wire         test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign scan_out = 2'b00;

  // sample input and epoch
  logic        sample_valid;
  logic [3:0]  sample_i;
  logic [3:0]  sample_q;
  logic [12:0] epoch;

  sample_input u_sample (
    .clk(clk_core),
    .rst_n(rst_n),
    .res_i(res_i),
    .res_q(res_q),
    .res_toggle(res_toggle),
    .sample_valid(sample_valid),
    .xing_res_i(sample_i),
    .xing_res_q(sample_q),
    .epoch(epoch)
  );

  // registers
  logic        start;
  logic [12:0] code_phase;
  logic [15:0] dwell_blocks;
  logic [23:0] freq0;
  logic [23:0] freq1;
  logic        code_access;
  logic        code_write;
  logic [8:0]  code_addr;
  logic [15:0] code_data;
  logic [15:0] code_word;
  logic [1:0]  state;
  logic        busy;
  logic        drop_event;
  logic [12:0] dwell_epoch;
  logic [15:0] dwell_count;
  logic [15:0] block_count;
  logic [15:0] dropped;
  logic [9:0]  pass_max;

  part_regs #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_regs (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .start(start),
    .code_phase(code_phase),
    .dwell_blocks(dwell_blocks),
    .freq0(freq0),
    .freq1(freq1),
    .code_access(code_access),
    .code_write(code_write),
    .code_addr(code_addr),
    .code_data(code_data),
    .code_word(code_word),
    .state(state),
    .busy(busy),
    .drop_event(drop_event),
    .epoch(epoch),
    .dwell_epoch(dwell_epoch),
    .dwell_count(dwell_count),
    .block_count(block_count),
    .dropped(dropped),
    .pass_max(pass_max)
  );

  // pass control and dump
  logic        advance;
  logic        pass_start;
  logic [12:0] base;
  logic        window_shift;
  logic        tree_enable;
  logic        acc_read;
  logic [8:0]  acc_addr;
  logic        acc_load;
  logic        acc_add;
  logic        acc_first;
  logic        acc_write;
  logic [8:0]  acc_waddr;
  logic [31:0] acc_b0i;
  logic [31:0] acc_b0q;
  logic [31:0] acc_b1i;
  logic [31:0] acc_b1q;

  pass_control #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_pass (
    .clk(clk_core),
    .rst_n(rst_n),
    .start(start),
    .code_phase(code_phase),
    .dwell_blocks(dwell_blocks),
    .sample_valid(sample_valid),
    .epoch(epoch),
    .advance(advance),
    .pass_start(pass_start),
    .base(base),
    .window_shift(window_shift),
    .tree_enable(tree_enable),
    .acc_read(acc_read),
    .acc_addr(acc_addr),
    .acc_load(acc_load),
    .acc_add(acc_add),
    .acc_first(acc_first),
    .acc_write(acc_write),
    .acc_waddr(acc_waddr),
    .acc_b0i(acc_b0i),
    .acc_b0q(acc_b0q),
    .acc_b1i(acc_b1i),
    .acc_b1q(acc_b1q),
    .xing_dump_valid(dump_valid),
    .xing_dump_sof(dump_sof),
    .xing_dump_data(dump_data),
    .state(state),
    .busy(busy),
    .dwell_epoch(dwell_epoch),
    .dwell_count(dwell_count),
    .block_count(block_count),
    .dropped(dropped),
    .pass_max(pass_max),
    .drop_event(drop_event)
  );

  // carrier NCOs
  logic             y0_valid;
  logic signed [5:0] y0_i;
  logic signed [5:0] y0_q;
  logic             y1_valid;
  logic signed [5:0] y1_i;
  logic signed [5:0] y1_q;

  nco_derotator u_nco0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .freq_word(freq0),
    .advance(advance),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .y_valid(y0_valid),
    .y_i(y0_i),
    .y_q(y0_q)
  );

  nco_derotator u_nco1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .freq_word(freq1),
    .advance(advance),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .y_valid(y1_valid),
    .y_i(y1_i),
    .y_q(y1_q)
  );

  // residual buffers
  logic [TREE_WIDTH-1:0][5:0] hold0_i;
  logic [TREE_WIDTH-1:0][5:0] hold0_q;
  logic [TREE_WIDTH-1:0][5:0] hold1_i;
  logic [TREE_WIDTH-1:0][5:0] hold1_q;

  residual_buffer #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_buf0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .shift(y0_valid),
    .y_i(y0_i),
    .y_q(y0_q),
    .copy(pass_start),
    .hold_i(hold0_i),
    .hold_q(hold0_q)
  );

  residual_buffer #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_buf1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .shift(y1_valid),
    .y_i(y1_i),
    .y_q(y1_q),
    .copy(pass_start),
    .hold_i(hold1_i),
    .hold_q(hold1_q)
  );

  // code replica and window
  logic                  mem_enable;
  logic                  mem_write;
  logic [8:0]            mem_addr;
  logic [15:0]           mem_data;
  logic [15:0]           mem_rdata;
  logic [TREE_WIDTH-1:0] window;

  code_window #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_window (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .base(base),
    .shift(window_shift),
    .window(window),
    .access(code_access),
    .access_write(code_write),
    .access_addr(code_addr),
    .access_data(code_data),
    .read_word(code_word),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_data(mem_data),
    .mem_rdata(mem_rdata)
  );

  code_sram u_code (
    .clk(clk_core),
    .enable(mem_enable),
    .write(mem_write),
    .addr(mem_addr),
    .write_data(mem_data),
    .read_data(mem_rdata)
  );

  // despread trees
  logic signed [10:0] partial_b0i;
  logic signed [10:0] partial_b0q;
  logic signed [10:0] partial_b1i;
  logic signed [10:0] partial_b1q;

  despread_tree #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_tree_b0i (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(tree_enable),
    .samples(hold0_i),
    .chips(window),
    .partial(partial_b0i)
  );

  despread_tree #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_tree_b0q (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(tree_enable),
    .samples(hold0_q),
    .chips(window),
    .partial(partial_b0q)
  );

  despread_tree #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_tree_b1i (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(tree_enable),
    .samples(hold1_i),
    .chips(window),
    .partial(partial_b1i)
  );

  despread_tree #(
    .TREE_WIDTH(TREE_WIDTH)
  ) u_tree_b1q (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(tree_enable),
    .samples(hold1_q),
    .chips(window),
    .partial(partial_b1q)
  );

  // accumulators
  accumulator u_acc_b0i (
    .clk(clk_core),
    .scan_en(scan_en),
    .read_en(acc_read),
    .read_addr(acc_addr),
    .load(acc_load),
    .add(acc_add),
    .first(acc_first),
    .partial(partial_b0i),
    .write_en(acc_write),
    .write_addr(acc_waddr),
    .read_data(acc_b0i)
  );

  accumulator u_acc_b0q (
    .clk(clk_core),
    .scan_en(scan_en),
    .read_en(acc_read),
    .read_addr(acc_addr),
    .load(acc_load),
    .add(acc_add),
    .first(acc_first),
    .partial(partial_b0q),
    .write_en(acc_write),
    .write_addr(acc_waddr),
    .read_data(acc_b0q)
  );

  accumulator u_acc_b1i (
    .clk(clk_core),
    .scan_en(scan_en),
    .read_en(acc_read),
    .read_addr(acc_addr),
    .load(acc_load),
    .add(acc_add),
    .first(acc_first),
    .partial(partial_b1i),
    .write_en(acc_write),
    .write_addr(acc_waddr),
    .read_data(acc_b1i)
  );

  accumulator u_acc_b1q (
    .clk(clk_core),
    .scan_en(scan_en),
    .read_en(acc_read),
    .read_addr(acc_addr),
    .load(acc_load),
    .add(acc_add),
    .first(acc_first),
    .partial(partial_b1q),
    .write_en(acc_write),
    .write_addr(acc_waddr),
    .read_data(acc_b1q)
  );

endmodule
