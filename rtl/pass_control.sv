module pass_control #(
  parameter int TREE_WIDTH = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [12:0]  code_phase,
  input  wire [15:0]  dwell_blocks,
  input  wire         sample_valid,
  input  wire [12:0]  epoch,
  output wire         advance,
  output logic        pass_start,
  output logic [12:0] base,
  output logic        window_shift,
  output logic        tree_enable,
  output logic        acc_read,
  output logic [8:0]  acc_addr,
  output logic        acc_load,
  output logic        acc_add,
  output logic        acc_first,
  output logic        acc_write,
  output logic [8:0]  acc_waddr,
  input  wire [31:0]  acc_b0i,
  input  wire [31:0]  acc_b0q,
  input  wire [31:0]  acc_b1i,
  input  wire [31:0]  acc_b1q,
  output logic        xing_dump_valid,
  output logic        xing_dump_sof,
  output logic [31:0] xing_dump_data,
  output logic [1:0]  state,
  output wire         busy,
  output logic [12:0] dwell_epoch,
  output logic [15:0] dwell_count,
  output logic [15:0] block_count,
  output logic [15:0] dropped,
  output logic [9:0]  pass_max,
  output logic        drop_event
);

  localparam int DELAYS = 16 * TREE_WIDTH;
  localparam int DUMP_CYCLES = 256 * TREE_WIDTH;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DWELL = 2'd1;
  localparam logic [1:0] DUMP = 2'd2;

  logic        collecting;
  logic        first_sample;
  logic        first_block;
  logic [4:0]  sample_count;
  logic        block_last;
  logic        block_done;
  logic [15:0] blocks_left;
  logic        pass_busy;
  logic        pass_first;
  logic        leading;
  logic [2:0]  lead_count;
  logic        pass_read;
  logic        pass_load;
  logic [9:0]  pass_length;
  logic [13:0] dump_step;
  logic        dump_start;
  logic        dump_end;
  logic        last_read;
  logic        prefill_end;

  assign busy = state != IDLE;
  assign advance = sample_valid && collecting;
  assign last_read = pass_read && acc_addr == 9'(DELAYS - 1);
  assign prefill_end = leading && lead_count == 3'd6;

  // chip index arithmetic modulo 8191
  function automatic logic [12:0] add_mod(input logic [12:0] left, input logic [12:0] right);
    logic [13:0] sum;
    logic [13:0] sum_plus;
    sum = {1'b0, left} + {1'b0, right};
    sum_plus = sum + 14'd1;
    return sum_plus[13] ? sum_plus[12:0] : sum[12:0];
  endfunction

  // dwell state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= DWELL;
    end else if (dump_start) begin
      state <= DUMP;
    end else if (dump_end) begin
      state <= IDLE;
    end
  end

  // sample and block counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      first_sample <= 1'b0;
      sample_count <= '0;
      block_last <= 1'b0;
      block_done <= 1'b0;
      dwell_epoch <= '0;
    end else begin
      block_done <= block_last;
      block_last <= advance && sample_count == 5'(TREE_WIDTH - 1);
      if (start) begin
        collecting <= 1'b1;
        first_sample <= 1'b1;
        sample_count <= '0;
      end else if (advance) begin
        first_sample <= 1'b0;
        if (first_sample) begin
          dwell_epoch <= epoch;
        end
        if (sample_count == 5'(TREE_WIDTH - 1)) begin
          sample_count <= '0;
          if (blocks_left == 16'd1) begin
            collecting <= 1'b0;
          end
        end else begin
          sample_count <= sample_count + 5'd1;
        end
      end
    end
  end

  // base chip of the next pass
  // it is set from CODE_PHASE at start, adds the first sample's epoch, and moves on by
  // one block at every later block, dropped or not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (start) begin
      base <= code_phase;
    end else if (advance && first_sample) begin
      base <= add_mod(base, epoch);
    end else if (block_done && !first_block) begin
      base <= add_mod(base, 13'(TREE_WIDTH));
    end
  end

  // block completion, pass start or drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_left <= '0;
      block_count <= '0;
      first_block <= 1'b0;
      pass_start <= 1'b0;
      pass_first <= 1'b0;
      pass_busy <= 1'b0;
      dropped <= '0;
      drop_event <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      drop_event <= 1'b0;
      if (start) begin
        blocks_left <= dwell_blocks;
        block_count <= '0;
        first_block <= 1'b1;
      end else if (block_done) begin
        blocks_left <= blocks_left - 16'd1;
        block_count <= block_count + 16'd1;
        first_block <= 1'b0;
        if (pass_busy) begin
          drop_event <= 1'b1;
          if (dropped != 16'hffff) begin
            dropped <= dropped + 16'd1;
          end
        end else begin
          pass_start <= 1'b1;
          pass_first <= first_block;
        end
      end
      if (block_done && !pass_busy) begin
        pass_busy <= 1'b1;
      end else if (last_read) begin
        pass_busy <= 1'b0;
      end
    end
  end

  // pass sequence
  // pass_start, then six prefill cycles in the code window, then one window per cycle.
  // the read of delay d follows its window by one cycle so that the three-stage tree
  // delivers P(d) into the accumulator's add stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leading <= 1'b0;
      lead_count <= '0;
      window_shift <= 1'b0;
      tree_enable <= 1'b0;
    end else begin
      if (block_done && !pass_busy) begin
        leading <= 1'b1;
        lead_count <= '0;
      end else if (prefill_end) begin
        leading <= 1'b0;
      end else if (leading) begin
        lead_count <= lead_count + 3'd1;
      end
      if (prefill_end) begin
        window_shift <= 1'b1;
      end else if (pass_read && acc_addr == 9'(DELAYS - 2)) begin
        window_shift <= 1'b0;
      end
      tree_enable <= prefill_end || window_shift || pass_read;
    end
  end

  // accumulator pipeline: read at t, load at t+1, add at t+2, write at t+3
  logic dump_read;

  assign dump_read = state == DUMP && dump_step[3:0] == 4'd0 && dump_step < 14'(DUMP_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read <= 1'b0;
      pass_read <= 1'b0;
      acc_load <= 1'b0;
      pass_load <= 1'b0;
      acc_add <= 1'b0;
      acc_first <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_waddr <= '0;
    end else begin
      acc_read <= window_shift || dump_read;
      pass_read <= window_shift;
      acc_load <= acc_read;
      pass_load <= pass_read;
      acc_add <= pass_load;
      acc_first <= pass_first;
      acc_write <= acc_add;
      if (acc_read) begin
        acc_addr <= (acc_addr == 9'(DELAYS - 1)) ? 9'd0 : acc_addr + 9'd1;
      end
      if (acc_write) begin
        acc_waddr <= (acc_waddr == 9'(DELAYS - 1)) ? 9'd0 : acc_waddr + 9'd1;
      end
    end
  end

  // pass length from the first read to the last, inclusive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_length <= '0;
      pass_max <= '0;
    end else begin
      if (pass_read && acc_addr == 9'd0) begin
        pass_length <= 10'd1;
      end else if (pass_busy) begin
        pass_length <= pass_length + 10'd1;
      end
      if (last_read && pass_length + 10'd1 > pass_max) begin
        pass_max <= pass_length + 10'd1;
      end
    end
  end

  // dump
  // the dump starts once the last block is in and the last pass has written back.
  // delay d is read at step 16d+1, and its four words are launched at steps
  // 16d+3, 16d+7, 16d+11 and 16d+15, each held for four cycles.
  logic        word_step;

  assign dump_start = state == DWELL && blocks_left == 16'd0 && !pass_busy && !pass_load && !acc_add && !acc_write;
  assign dump_end = state == DUMP && dump_step == 14'(DUMP_CYCLES + 3);
  assign word_step = state == DUMP && dump_step[1:0] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_step <= '0;
      dwell_count <= '0;
    end else begin
      if (dump_start) begin
        dump_step <= '0;
      end else if (state == DUMP) begin
        dump_step <= dump_step + 14'd1;
      end
      if (dump_end) begin
        dwell_count <= dwell_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_dump_data <= '0;
      xing_dump_valid <= 1'b0;
      xing_dump_sof <= 1'b0;
    end else if (word_step) begin
      xing_dump_valid <= dump_step < 14'(DUMP_CYCLES);
      xing_dump_sof <= dump_step[13:2] == 12'd0;
      case (dump_step[3:2])
        2'd0: xing_dump_data <= acc_b0i;
        2'd1: xing_dump_data <= acc_b0q;
        2'd2: xing_dump_data <= acc_b1i;
        default: xing_dump_data <= acc_b1q;
      endcase
    end
  end

endmodule
