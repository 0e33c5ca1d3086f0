// Command sequencer and core registers

module glb_sequencer
  import glb_pkg::*;
#(
  parameter int GROUPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        register_valid,
  input  logic        register_write,
  input  logic [9:0]  register_word,
  // Register fields that are not listed ignore their write data.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] register_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] register_rdata,

  input  logic        tag_error,

  output logic        input_command_valid,
  output logic [1:0]  input_command_kind,
  output logic [7:0]  input_command_amount,
  output logic [2:0]  input_command_slice,
  output logic [7:0]  input_command_next_amount,
  input  logic        input_command_issue,
  input  logic        input_arrival,
  output logic [1:0]  input_credit_return,

  output logic        weight_command_valid,
  output logic [1:0]  weight_command_kind,
  output logic [7:0]  weight_command_amount,
  output logic        weight_command_group,
  output logic [7:0]  weight_command_next_amount,
  input  logic        weight_command_issue,
  input  logic [GROUPS-1:0] weight_arrival,
  output logic [1:0]  weight_credit_return,

  output logic        psum_command_valid,
  output logic [1:0]  psum_command_kind,
  output logic [7:0]  psum_command_amount,
  output logic        psum_command_group,
  output logic [7:0]  psum_command_next_amount,
  input  logic        psum_command_issue,
  input  logic [GROUPS-1:0] psum_arrival,

  output logic        column_valid,
  output logic [2:0]  column_input_offset,
  output logic [1:0]  column_input_shrink,
  output logic [2:0]  column_weight_offset,
  output logic [1:0]  column_weight_shrink,
  output logic        column_first,
  output logic        column_last,

  input  logic        buffets_idle,
  input  logic        line_sent
);

  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_SHAPE = 10'd3;
  localparam logic [9:0] WORD_CYCLES = 10'd4;
  localparam logic [9:0] WORD_MAC_CYCLES = 10'd5;

  localparam logic [1:0] INPUT_IDLE = 2'd0;
  localparam logic [1:0] INPUT_READ = 2'd1;
  localparam logic [1:0] INPUT_SHRINK = 2'd2;

  localparam logic [1:0] WEIGHT_IDLE = 2'd0;
  localparam logic [1:0] WEIGHT_READ = 2'd1;
  localparam logic [1:0] WEIGHT_SHRINK = 2'd2;

  localparam logic [2:0] PSUM_IDLE = 3'd0;
  localparam logic [2:0] PSUM_PASS = 3'd1;
  localparam logic [2:0] PSUM_SHRINK = 3'd2;
  localparam logic [2:0] PSUM_LAST_DRAIN = 3'd3;
  localparam logic [2:0] PSUM_LAST_SHRINK = 3'd4;

  // Registers
  logic [5:0]  shape_width;
  logic [7:0]  shape_height;
  logic [3:0]  shape_groups;
  logic        busy;
  logic        done;
  logic        tag_error_seen;
  logic        shape_error;
  logic [31:0] cycles;
  logic [31:0] mac_cycles;
  logic [1:0]  count_step;
  logic [15:0] count_low [2];
  logic [15:0] count_high [2];
  logic [1:0]  count_wrap;

  logic        write_ctrl;
  logic        write_status;
  logic        write_shape;
  logic        start_request;
  logic        shape_legal;
  logic        start;
  logic        launch;
  logic        input_launch;
  logic        weight_launch;
  logic        psum_launch;
  logic        finish;

  // Job shape, derived at the start
  logic        job_clk;
  logic        gate_enable;
  logic [4:0]  job_width_last;
  logic [5:0]  job_width_plus_1;
  logic [7:0]  job_width_plus_2;
  logic [7:0]  job_last_rows;
  logic [7:0]  job_height_last;
  logic [2:0]  job_groups_last;
  logic [4:0]  job_pass_last;
  logic [7:0]  job_weight_last;
  logic [7:0]  job_weight_lines;
  logic [7:0]  job_row_lines;
  logic [4:0]  job_row_lines_last;
  logic [7:0]  width_plus_2;
  logic [4:0]  groups_times_3;
  logic [6:0]  groups_times_9;
  logic [7:0]  weight_lines;
  logic [5:0]  row_lines;
  logic [5:0]  width_limit;

  // Input stream
  logic [1:0]  input_phase;
  logic [5:0]  input_x;
  logic [1:0]  input_row;
  logic [2:0]  input_group;
  logic [7:0]  input_y;
  logic [7:0]  input_base;
  logic [7:0]  input_offset;
  logic [7:0]  input_base_step;
  logic        input_load;
  logic        input_advance;
  logic        input_skid_valid;
  logic [1:0]  input_skid_kind;
  logic [7:0]  input_skid_amount;
  logic [2:0]  input_skid_slice;
  logic [1:0]  input_phase_next;
  logic        input_valid_next;
  logic [1:0]  input_kind_next;
  logic [7:0]  input_amount_next;
  logic [5:0]  input_x_next;
  logic [1:0]  input_row_next;
  logic [2:0]  input_group_next;
  logic [7:0]  input_y_next;
  logic [7:0]  input_base_next;
  logic [7:0]  input_offset_next;

  // Weight stream
  logic [1:0]  weight_phase;
  logic [7:0]  weight_offset;
  logic [7:0]  weight_y;
  logic        weight_load;
  logic        weight_advance;
  logic        weight_skid_valid;
  logic [1:0]  weight_skid_kind;
  logic [7:0]  weight_skid_amount;
  logic        weight_skid_group;
  logic [1:0]  weight_phase_next;
  logic        weight_valid_next;
  logic [1:0]  weight_kind_next;
  logic [7:0]  weight_amount_next;
  logic [7:0]  weight_offset_next;
  logic [7:0]  weight_y_next;

  // Partial-sum stream
  logic [2:0]  psum_phase;
  logic [4:0]  psum_line;
  logic [4:0]  psum_pass;
  logic [7:0]  psum_y;
  logic        psum_drain;
  logic        psum_pair;
  logic        psum_load;
  logic        psum_advance;
  logic        psum_skid_valid;
  logic [1:0]  psum_skid_kind;
  logic [7:0]  psum_skid_amount;
  logic        psum_skid_group;
  logic [2:0]  psum_phase_next;
  logic        psum_valid_next;
  logic [1:0]  psum_kind_next;
  logic [7:0]  psum_amount_next;
  logic [4:0]  psum_line_next;
  logic [4:0]  psum_pass_next;
  logic [7:0]  psum_y_next;
  logic        psum_drain_next;

  // Column stream
  logic        column_active;
  logic [1:0]  column_tap;
  logic [4:0]  column_x;
  logic [4:0]  column_pass;
  logic [7:0]  column_y;
  logic        column_go;
  logic        next_first;
  logic        next_last;
  logic        next_pixel_last;
  logic [1:0]  next_input_shrink;
  logic [1:0]  next_weight_shrink;
  logic [3:0]  input_count;
  logic [3:0]  input_count_grown;
  logic [3:0]  weight_count [GROUPS];
  logic [2:0]  staging_count [GROUPS];
  logic [GROUPS-1:0] weight_ready;
  logic [GROUPS-1:0] staging_ready;

  logic        streams_done;

  // Decode the register accesses
  assign write_ctrl = register_valid & register_write & (register_word == WORD_CTRL);
  assign write_status = register_valid & register_write & (register_word == WORD_STATUS);
  assign write_shape = register_valid & register_write & (register_word == WORD_SHAPE);

  assign start_request = write_ctrl & register_wdata[0] & ~busy;
  assign start = start_request & shape_legal;

  // Hold the shape and check it as it is written
  // A pixel of L lines limits the width to 32/L, so that two rows fit the partial-sum buffet.
  assign width_limit = 6'(32 / GROUPS);

  // The check is registered because the start decision fans out to every counter of the job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shape_width <= '0;
      shape_height <= '0;
      shape_groups <= '0;
      shape_legal <= 1'b0;
    end else if (write_shape) begin
      shape_width <= register_wdata[5:0];
      shape_height <= register_wdata[15:8];
      shape_groups <= register_wdata[19:16];
      shape_legal <= (register_wdata[5:0] != 6'd0) & (register_wdata[5:0] <= width_limit) & (register_wdata[15:8] != 8'd0)
                   & (register_wdata[19:16] != 4'd0) & (register_wdata[19:16] <= 4'd8);
    end
  end

  // Hold the status
  // A flag that is set in the cycle of its clearing write stays set, so that no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tag_error_seen <= 1'b0;
      shape_error <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (finish) begin
        done <= 1'b1;
      end else if (start || (write_status && register_wdata[1])) begin
        done <= 1'b0;
      end

      if (tag_error) begin
        tag_error_seen <= 1'b1;
      end else if (write_status && register_wdata[2]) begin
        tag_error_seen <= 1'b0;
      end

      if (start_request && !shape_legal) begin
        shape_error <= 1'b1;
      end else if (write_status && register_wdata[3]) begin
        shape_error <= 1'b0;
      end
    end
  end

  // Launch the streams a cycle after the start
  // The start decision comes from the crossing's register word, and every loop counter of the job
  // would hang on it. Each stream has a launch flop of its own to keep the fan-out low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      input_launch <= 1'b0;
      weight_launch <= 1'b0;
      psum_launch <= 1'b0;
    end else begin
      launch <= start;
      input_launch <= start;
      weight_launch <= start;
      psum_launch <= start;
    end
  end

  // Read a register
  always_comb begin
    case (register_word)
      WORD_STATUS: register_rdata = {28'd0, shape_error, tag_error_seen, done, busy};
      WORD_SHAPE: register_rdata = {12'd0, shape_groups, shape_height, 2'd0, shape_width};
      WORD_CYCLES: register_rdata = cycles;
      WORD_MAC_CYCLES: register_rdata = mac_cycles;
      default: register_rdata = '0;
    endcase
  end

  // Stop the job clock while idle
  // The reset opens the gate, so that the synchronous reset reaches every gated flop.
  assign gate_enable = busy | start | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  // Derive the loop bounds with adders
  assign width_plus_2 = 8'(shape_width) + 8'd2;
  assign groups_times_3 = 5'(shape_groups) + {shape_groups, 1'b0};
  assign groups_times_9 = 7'(shape_groups) + {shape_groups, 3'd0};
  assign weight_lines = 8'(groups_times_9) << (GROUPS - 1);
  assign row_lines = shape_width << (GROUPS - 1);

  always_ff @(posedge job_clk) begin
    if (start) begin
      job_width_last <= 5'(shape_width - 6'd1);
      job_width_plus_1 <= shape_width + 6'd1;
      job_width_plus_2 <= width_plus_2;
      job_last_rows <= width_plus_2 + {width_plus_2[6:0], 1'b0};
      job_height_last <= shape_height - 8'd1;
      job_groups_last <= 3'(shape_groups - 4'd1);
      job_pass_last <= groups_times_3 - 5'd1;
      job_weight_last <= weight_lines - 8'd1;
      job_weight_lines <= weight_lines;
      job_row_lines <= 8'(row_lines);
      job_row_lines_last <= 5'(row_lines - 6'd1);
    end
  end

  // Input stream
  // Each pass reads the W+2 pixels of one input row in one channel group. The passes of an output row
  // end in a shrink of the oldest input row.
  // The next command is formed from the loop state alone, and the issue only enables its load.
  // The loop state moves while the skid register is free, so that it never waits on the issue.
  assign input_advance = ~input_skid_valid;
  assign input_load = ~input_command_valid | input_command_issue;
  assign input_base_step = input_base + job_width_plus_2;

  always_comb begin
    input_phase_next = input_phase;
    input_valid_next = 1'b1;
    input_kind_next = COMMAND_READ;
    input_amount_next = input_offset;
    input_x_next = input_x;
    input_row_next = input_row;
    input_group_next = input_group;
    input_y_next = input_y;
    input_base_next = input_base;
    input_offset_next = input_offset;
    case (input_phase)
      INPUT_READ: begin
        if (input_x != job_width_plus_1) begin
          input_x_next = input_x + 6'd1;
          input_offset_next = input_offset + 8'd1;
        end else if (input_row != 2'd2) begin
          input_x_next = '0;
          input_row_next = input_row + 2'd1;
          input_base_next = input_base_step;
          input_offset_next = input_base_step;
        end else begin
          input_x_next = '0;
          input_row_next = '0;
          input_base_next = '0;
          input_offset_next = '0;
          if (input_group != job_groups_last) begin
            input_group_next = input_group + 3'd1;
          end else begin
            input_group_next = '0;
            input_phase_next = INPUT_SHRINK;
          end
        end
      end
      INPUT_SHRINK: begin
        input_kind_next = COMMAND_SHRINK;
        if (input_y != job_height_last) begin
          input_amount_next = job_width_plus_2;
          input_y_next = input_y + 8'd1;
          input_phase_next = INPUT_READ;
        end else begin
          input_amount_next = job_last_rows;
          input_phase_next = INPUT_IDLE;
        end
      end
      default: begin
        input_valid_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      input_phase <= INPUT_IDLE;
    end else if (input_launch) begin
      input_phase <= INPUT_READ;
    end else if (input_advance) begin
      input_phase <= input_phase_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (input_launch) begin
      input_x <= '0;
      input_row <= '0;
      input_group <= '0;
      input_y <= '0;
      input_base <= '0;
      input_offset <= '0;
    end else if (input_advance) begin
      input_x <= input_x_next;
      input_row <= input_row_next;
      input_group <= input_group_next;
      input_y <= input_y_next;
      input_base <= input_base_next;
      input_offset <= input_offset_next;
    end
  end

  // Hold an offered command that the command register can't take
  always_ff @(posedge job_clk) begin
    if (!rst_n || input_launch) begin
      input_skid_valid <= 1'b0;
    end else if (input_load) begin
      input_skid_valid <= 1'b0;
    end else if (input_advance) begin
      input_skid_valid <= input_valid_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (input_advance) begin
      input_skid_kind <= input_kind_next;
      input_skid_amount <= input_amount_next;
      input_skid_slice <= input_group;
    end
  end

  // Load the command register from the skid register first
  always_ff @(posedge job_clk) begin
    if (!rst_n || input_launch) begin
      input_command_valid <= 1'b0;
    end else if (input_load) begin
      input_command_valid <= input_skid_valid | input_valid_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (input_load) begin
      input_command_kind <= input_skid_valid ? input_skid_kind : input_kind_next;
      input_command_amount <= input_skid_valid ? input_skid_amount : input_amount_next;
      input_command_slice <= input_skid_valid ? input_skid_slice : input_group;
    end
  end

  assign input_command_next_amount = input_skid_valid ? input_skid_amount : input_amount_next;

  // Weight stream
  // The 9GL weight lines are read once for every output row and shrunk after the last. Line j of
  // a tap goes to the L0 weight buffets of column group j.
  // The loop state moves while the skid register is free, so that it never waits on the issue.
  assign weight_advance = ~weight_skid_valid;
  assign weight_load = ~weight_command_valid | weight_command_issue;

  always_comb begin
    weight_phase_next = weight_phase;
    weight_valid_next = 1'b1;
    weight_kind_next = COMMAND_READ;
    weight_amount_next = weight_offset;
    weight_offset_next = weight_offset;
    weight_y_next = weight_y;
    case (weight_phase)
      WEIGHT_READ: begin
        if (weight_offset != job_weight_last) begin
          weight_offset_next = weight_offset + 8'd1;
        end else begin
          weight_offset_next = '0;
          weight_y_next = weight_y + 8'd1;
          if (weight_y == job_height_last) begin
            weight_phase_next = WEIGHT_SHRINK;
          end
        end
      end
      WEIGHT_SHRINK: begin
        weight_kind_next = COMMAND_SHRINK;
        weight_amount_next = job_weight_lines;
        weight_phase_next = WEIGHT_IDLE;
      end
      default: begin
        weight_valid_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      weight_phase <= WEIGHT_IDLE;
    end else if (weight_launch) begin
      weight_phase <= WEIGHT_READ;
    end else if (weight_advance) begin
      weight_phase <= weight_phase_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (weight_launch) begin
      weight_offset <= '0;
      weight_y <= '0;
    end else if (weight_advance) begin
      weight_offset <= weight_offset_next;
      weight_y <= weight_y_next;
    end
  end

  // Hold an offered command that the command register can't take
  always_ff @(posedge job_clk) begin
    if (!rst_n || weight_launch) begin
      weight_skid_valid <= 1'b0;
    end else if (weight_load) begin
      weight_skid_valid <= 1'b0;
    end else if (weight_advance) begin
      weight_skid_valid <= weight_valid_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (weight_advance) begin
      weight_skid_kind <= weight_kind_next;
      weight_skid_amount <= weight_amount_next;
      weight_skid_group <= GROUPS > 1 && weight_offset[0];
    end
  end

  // Load the command register from the skid register first
  always_ff @(posedge job_clk) begin
    if (!rst_n || weight_launch) begin
      weight_command_valid <= 1'b0;
    end else if (weight_load) begin
      weight_command_valid <= weight_skid_valid | weight_valid_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (weight_load) begin
      weight_command_kind <= weight_skid_valid ? weight_skid_kind : weight_kind_next;
      weight_command_amount <= weight_skid_valid ? weight_skid_amount : weight_amount_next;
      weight_command_group <= weight_skid_valid ? weight_skid_group : GROUPS > 1 && weight_offset[0];
    end
  end

  assign weight_command_next_amount = weight_skid_valid ? weight_skid_amount : weight_amount_next;

  // Partial-sum stream
  // The stream counts the WL lines of an output row, line j of each pixel serving column group j.
  // In pass 0 of a row after the first, the new row sits WL lines behind the old one, and each
  // read+update is followed by the drain read of the same line of the old row.
  // The loop state moves while the skid register is free, so that it never waits on the issue.
  assign psum_advance = ~psum_skid_valid;
  assign psum_load = ~psum_command_valid | psum_command_issue;
  assign psum_pair = (psum_pass == 5'd0) & (psum_y != 8'd0);

  always_comb begin
    psum_phase_next = psum_phase;
    psum_valid_next = 1'b1;
    psum_kind_next = COMMAND_UPDATE;
    psum_amount_next = 8'(psum_line);
    psum_line_next = psum_line;
    psum_pass_next = psum_pass;
    psum_y_next = psum_y;
    psum_drain_next = 1'b0;
    case (psum_phase)
      PSUM_PASS: begin
        if (psum_pair && !psum_drain) begin
          psum_amount_next = job_row_lines + 8'(psum_line);
          psum_drain_next = 1'b1;
        end else begin
          if (psum_drain) begin
            psum_kind_next = COMMAND_READ;
          end
          if (psum_line != job_row_lines_last) begin
            psum_line_next = psum_line + 5'd1;
          end else begin
            psum_line_next = '0;
            if (psum_pair) begin
              psum_pass_next = 5'd1;
              psum_phase_next = PSUM_SHRINK;
            end else if (psum_pass != job_pass_last) begin
              psum_pass_next = psum_pass + 5'd1;
            end else begin
              psum_pass_next = '0;
              if (psum_y != job_height_last) begin
                psum_y_next = psum_y + 8'd1;
              end else begin
                psum_phase_next = PSUM_LAST_DRAIN;
              end
            end
          end
        end
      end
      PSUM_SHRINK: begin
        psum_kind_next = COMMAND_SHRINK;
        psum_amount_next = job_row_lines;
        psum_phase_next = PSUM_PASS;
      end
      PSUM_LAST_DRAIN: begin
        psum_kind_next = COMMAND_READ;
        if (psum_line != job_row_lines_last) begin
          psum_line_next = psum_line + 5'd1;
        end else begin
          psum_line_next = '0;
          psum_phase_next = PSUM_LAST_SHRINK;
        end
      end
      PSUM_LAST_SHRINK: begin
        psum_kind_next = COMMAND_SHRINK;
        psum_amount_next = job_row_lines;
        psum_phase_next = PSUM_IDLE;
      end
      default: begin
        psum_valid_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      psum_phase <= PSUM_IDLE;
    end else if (psum_launch) begin
      psum_phase <= PSUM_PASS;
    end else if (psum_advance) begin
      psum_phase <= psum_phase_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (psum_launch) begin
      psum_line <= '0;
      psum_pass <= '0;
      psum_y <= '0;
      psum_drain <= 1'b0;
    end else if (psum_advance) begin
      psum_line <= psum_line_next;
      psum_pass <= psum_pass_next;
      psum_y <= psum_y_next;
      psum_drain <= psum_drain_next;
    end
  end

  // Hold an offered command that the command register can't take
  always_ff @(posedge job_clk) begin
    if (!rst_n || psum_launch) begin
      psum_skid_valid <= 1'b0;
    end else if (psum_load) begin
      psum_skid_valid <= 1'b0;
    end else if (psum_advance) begin
      psum_skid_valid <= psum_valid_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (psum_advance) begin
      psum_skid_kind <= psum_kind_next;
      psum_skid_amount <= psum_amount_next;
      psum_skid_group <= GROUPS > 1 && psum_line[0];
    end
  end

  // Load the command register from the skid register first
  always_ff @(posedge job_clk) begin
    if (!rst_n || psum_launch) begin
      psum_command_valid <= 1'b0;
    end else if (psum_load) begin
      psum_command_valid <= psum_skid_valid | psum_valid_next;
    end
  end

  always_ff @(posedge job_clk) begin
    if (psum_load) begin
      psum_command_kind <= psum_skid_valid ? psum_skid_kind : psum_kind_next;
      psum_command_amount <= psum_skid_valid ? psum_skid_amount : psum_amount_next;
      psum_command_group <= psum_skid_valid ? psum_skid_group : GROUPS > 1 && psum_line[0];
    end
  end

  assign psum_command_next_amount = psum_skid_valid ? psum_skid_amount : psum_amount_next;

  // Column stream
  // A command issues when its taps are in the L0 buffets of every column group and, on the last
  // tap, when every group has a partial-sum line read for it. A line counts from its read+update on,
  // because the columns take it from the staging four cycles after the command and the read has
  // delivered it by then, in either group.
  assign next_first = column_tap == 2'd0;
  assign next_last = column_tap == 2'd2;
  assign next_pixel_last = column_x == job_width_last;
  assign next_input_shrink = next_last ? (next_pixel_last ? 2'd3 : 2'd1) : 2'd0;
  assign next_weight_shrink = (next_last & next_pixel_last) ? 2'd3 : 2'd0;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group_ready
    assign weight_ready[group] = 4'(column_tap) < weight_count[group];
    assign staging_ready[group] = staging_count[group] != 3'd0;
  end

  assign column_go = column_active & (4'(column_tap) < input_count) & (&weight_ready) & (~next_last | (&staging_ready));

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      column_active <= 1'b0;
      column_valid <= 1'b0;
    end else if (launch) begin
      column_active <= 1'b1;
      column_valid <= 1'b0;
    end else begin
      column_valid <= column_go;
      if (column_go && next_last && next_pixel_last && column_pass == job_pass_last && column_y == job_height_last) begin
        column_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge job_clk) begin
    if (launch) begin
      column_tap <= '0;
      column_x <= '0;
      column_pass <= '0;
      column_y <= '0;
    end else if (column_go) begin
      column_input_offset <= 3'(column_tap);
      column_weight_offset <= 3'(column_tap);
      column_input_shrink <= next_input_shrink;
      column_weight_shrink <= next_weight_shrink;
      column_first <= next_first;
      column_last <= next_last;
      if (!next_last) begin
        column_tap <= column_tap + 2'd1;
      end else begin
        column_tap <= '0;
        if (!next_pixel_last) begin
          column_x <= column_x + 5'd1;
        end else begin
          column_x <= '0;
          if (column_pass != job_pass_last) begin
            column_pass <= column_pass + 5'd1;
          end else begin
            column_pass <= '0;
            column_y <= column_y + 8'd1;
          end
        end
      end
    end
  end

  // Return the L0 credits as the columns shrink their buffets
  assign input_credit_return = column_valid ? column_input_shrink : 2'd0;
  assign weight_credit_return = column_valid ? column_weight_shrink : 2'd0;

  // Count the entries on their way into the L0 buffets and the staging
  assign input_count_grown = input_count + 4'(input_arrival);

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      input_count <= '0;
    end else if (column_go) begin
      input_count <= input_count_grown - 4'(next_input_shrink);
    end else begin
      input_count <= input_count_grown;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group_count
    logic [3:0] weight_grown;
    logic [2:0] staging_grown;

    assign weight_grown = weight_count[group] + 4'(weight_arrival[group]);
    assign staging_grown = staging_count[group] + 3'(psum_arrival[group]);

    always_ff @(posedge job_clk) begin
      if (!rst_n) begin
        weight_count[group] <= '0;
        staging_count[group] <= '0;
      end else if (column_go) begin
        weight_count[group] <= weight_grown - 4'(next_weight_shrink);
        staging_count[group] <= staging_grown - 3'(next_last);
      end else begin
        weight_count[group] <= weight_grown;
        staging_count[group] <= staging_grown;
      end
    end

    l0_weight_never_overfilled: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      weight_count[group] <= 4'(L0_CREDITS)
    );

    staging_never_overfilled: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      staging_count[group] <= 3'(STAGING_CREDITS)
    );
  end

  // End the job after its last drain beat
  assign streams_done = (input_phase == INPUT_IDLE) & ~input_skid_valid & ~input_command_valid
                      & (weight_phase == WEIGHT_IDLE) & ~weight_skid_valid & ~weight_command_valid
                      & (psum_phase == PSUM_IDLE) & ~psum_skid_valid & ~psum_command_valid
                      & ~column_active & ~launch;
  assign finish = busy & streams_done & buffets_idle & line_sent;

  // Count the cycles of the job
  // Each count is kept in two 16-bit halves. The high half steps in the same cycle as the low half
  // wraps, on a flag registered a cycle ahead, so that no carry ripples through all 32 bits.
  assign count_step = {column_valid, busy};

  // Step a half with a carry into each bit from an AND of the bits below it
  // An adder operator was built as a ripple chain that missed the clock even at 16 bits.
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic [15:0] result;
    for (int index = 0; index < 16; index++) begin
      result[index] = value[index] ^ (&(value | ~16'((17'd1 << index) - 17'd1)));
    end
    return result;
  endfunction

  for (genvar counter = 0; counter < 2; counter++) begin : gen_counter
    always_ff @(posedge job_clk) begin
      if (!rst_n || start) begin
        count_low[counter] <= '0;
        count_high[counter] <= '0;
        count_wrap[counter] <= 1'b0;
      end else if (count_step[counter]) begin
        count_low[counter] <= increment(count_low[counter]);
        count_wrap[counter] <= count_low[counter] == 16'hfffe;
        if (count_wrap[counter]) begin
          count_high[counter] <= increment(count_high[counter]);
        end
      end
    end
  end

  assign cycles = {count_high[0], count_low[0]};
  assign mac_cycles = {count_high[1], count_low[1]};

  l0_input_never_overfilled: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    input_count <= 4'(L0_CREDITS)
  );

endmodule
