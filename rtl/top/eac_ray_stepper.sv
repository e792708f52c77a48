// Steps the rays of the blocks, one ray per partition per clock. Pixel (x, y)
// has direction d0 + x du + y dv in 24-bit wrapping arithmetic and goes to
// partition (x + r(y)) mod 4, so partition k starts row y at x = (k - r(y))
// mod 4 and steps by 4 du along it. The partitions share one row base, the
// base of the next row, and each may run at most one row ahead of the
// slowest. A partition that has sent its last ray goes straight on with row 0
// of the next block, read from the next block's registers, and these become
// the current block once every partition has left the old one. Each
// partition's registers drive its ray port.
module eac_ray_stepper (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  output logic             block_ready,
  input  logic             block_load,
  input  logic [215:0]     block_basis,
  input  logic [2:0]       block_last_column,
  input  logic [7:0]       block_last_word,
  input  logic [1:0]       block_seq,

  output logic [3:0]       ray_valid,
  input  logic [3:0]       ray_ready,
  output logic [3:0][63:0] ray_data
);

  typedef logic [2:0][23:0] vector_t;

  function automatic vector_t add(vector_t a, vector_t b);
    vector_t sum;
    for (int axis = 0; axis < 3; axis++) begin
      sum[axis] = a[axis] + b[axis];
    end
    return sum;
  endfunction

  function automatic vector_t times2(vector_t a);
    vector_t doubled;
    for (int axis = 0; axis < 3; axis++) begin
      doubled[axis] = a[axis] << 1;
    end
    return doubled;
  endfunction

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    EMIT = 2'd2
  } stream_state_t;

  stream_state_t [3:0] state;
  logic [3:0]          ahead;
  logic [3:0]          in_next;

  wire [3:0] idle = {state[3] == IDLE, state[2] == IDLE, state[1] == IDLE, state[0] == IDLE};

  // Partitions still in the current block
  wire [3:0] active = ~idle & ~in_next;

  // Next block
  logic       next_valid;
  logic       next_prepared;
  logic       next_clk;
  logic       next_step3_clk;
  vector_t    next_origin;
  vector_t    next_column_step;
  vector_t    next_column_step3;
  vector_t    next_row_step;
  logic [2:0] next_last_column;
  logic [7:0] next_last_word;
  logic [1:0] next_seq;

  // The next block becomes the current one once no partition is left in the old
  wire switch_block = next_valid && (in_next == 4'hf);

  // Every partition of the current block has entered the row of the shared base
  wire row_advance = ((~active | ahead) == 4'hf) && (active != 4'd0);

  // The shared adder steps the row base, and in a free cycle forms 3 du of
  // the next block
  wire prepare = next_valid && !next_prepared && !row_advance;

  assign block_ready = !next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid    <= 1'b0;
      next_prepared <= 1'b0;
    end else if (block_load) begin
      next_valid    <= 1'b1;
      next_prepared <= 1'b0;
    end else if (switch_block) begin
      next_valid    <= 1'b0;
      next_prepared <= 1'b0;
    end else if (prepare) begin
      next_prepared <= 1'b1;
    end
  end

  eac_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_origin      <= block_basis[71:0];
    next_column_step <= block_basis[143:72];
    next_row_step    <= block_basis[215:144];
    next_last_column <= block_last_column;
    next_last_word   <= block_last_word;
    next_seq         <= block_seq;
  end

  // Current block
  logic       block_clk;
  logic       row_clk;
  vector_t    column_step;
  vector_t    column_step3;
  vector_t    row_step;
  vector_t    row_base;
  logic [1:0] next_row;
  logic [2:0] last_column;
  logic [7:0] last_word;
  logic [1:0] seq;

  wire vector_t shared_augend = prepare ? next_column_step : row_base;
  wire vector_t shared_addend = prepare ? times2(next_column_step) : row_step;
  wire vector_t shared_sum    = add(shared_augend, shared_addend);

  eac_clock_gate u_next_step3_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_enable),
    .gated_clk   (next_step3_clk)
  );

  always_ff @(posedge next_step3_clk) begin
    next_column_step3 <= shared_sum;
  end

  eac_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (switch_block),
    .test_enable (scan_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    column_step  <= next_column_step;
    column_step3 <= next_column_step3;
    row_step     <= next_row_step;
    last_column  <= next_last_column;
    last_word    <= next_last_word;
    seq          <= next_seq;
  end

  // At the switch every partition is in row 0 of the new block, which the
  // base then points to, so the row advance that follows moves it to row 1.
  eac_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (switch_block || row_advance),
    .test_enable (scan_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_base <= switch_block ? next_origin : shared_sum;
  end

  always_ff @(posedge clk) begin
    if (switch_block) begin
      next_row <= '0;
    end else if (row_advance) begin
      next_row <= next_row + 2'd1;
    end
  end

  wire vector_t column_step2      = times2(column_step);
  wire vector_t column_step4      = times2(column_step2);
  wire vector_t next_column_step2 = times2(next_column_step);
  wire vector_t next_column_step4 = times2(next_column_step2);
  wire [1:0]    next_rotate       = {next_row[0], next_row[1]};

  // Partition streams
  for (genvar k = 0; k < 4; k++) begin : g_partition
    vector_t    direction;
    logic       direction_clk;
    logic [2:0] column;
    logic [7:0] word;
    logic       first;
    logic       last;
    logic       row_end;

    // A partition enters a row at x = (k - r(y)) mod 4 of the shared base
    wire [1:0] start_column = 2'(k) - next_rotate;

    vector_t start_offset;
    always_comb begin
      case (start_column)
        2'd0:    start_offset = '0;
        2'd1:    start_offset = column_step;
        2'd2:    start_offset = column_step2;
        default: start_offset = column_step3;
      endcase
    end

    vector_t first_offset;
    always_comb begin
      case (k)
        0:       first_offset = '0;
        1:       first_offset = next_column_step;
        2:       first_offset = next_column_step2;
        default: first_offset = next_column_step3;
      endcase
    end

    // Block values of the block this partition works on
    wire          own_next        = in_next[k];
    wire vector_t own_step4       = own_next ? next_column_step4 : column_step4;
    wire [2:0]    own_last_column = own_next ? next_last_column : last_column;
    wire [7:0]    own_last_word   = own_next ? next_last_word : last_word;
    wire [1:0]    own_seq         = own_next ? next_seq : seq;

    // One adder, with operands chosen from registers alone: the next block's
    // origin after the last ray, the row base at a row start, else the
    // direction and 4 du. In WAIT the flag last belongs to the coming ray,
    // which starts the block's last row when the block is four pixels wide,
    // so it picks the next block only while the last ray is out.
    wire          block_start    = !own_next &&
                                   ((state[k] == IDLE) || ((state[k] == EMIT) && last));
    wire          row_start      = (state[k] == WAIT) || row_end;
    wire vector_t augend         = block_start ? next_origin  :
                                   row_start   ? row_base     : direction;
    wire vector_t addend         = block_start ? first_offset :
                                   row_start   ? start_offset : own_step4;
    wire vector_t next_direction = add(augend, addend);

    wire advance    = ray_valid[k] && ray_ready[k];
    wire leave      = advance && last;
    wire enter_next = next_prepared && !own_next && ((state[k] == IDLE) || leave);
    wire enter_row  = !own_next && !ahead[k] &&
                      ((state[k] == WAIT) || (advance && row_end && !last));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[k]   <= IDLE;
        ahead[k]   <= 1'b0;
        in_next[k] <= 1'b0;
      end else begin
        if (enter_next || enter_row) begin
          state[k] <= EMIT;
        end else if (leave) begin
          state[k] <= IDLE;
        end else if (advance && row_end) begin
          state[k] <= WAIT;
        end

        if (enter_next || enter_row) begin
          ahead[k] <= 1'b1;
        end else if (row_advance && !own_next) begin
          ahead[k] <= 1'b0;
        end

        if (switch_block) begin
          in_next[k] <= 1'b0;
        end else if (enter_next) begin
          in_next[k] <= 1'b1;
        end
      end
    end

    eac_clock_gate u_direction_gate (
      .clk         (clk),
      .enable      (enter_next || enter_row || (advance && !row_end && !last)),
      .test_enable (scan_enable),
      .gated_clk   (direction_clk)
    );

    always_ff @(posedge direction_clk) begin
      direction <= next_direction;
    end

    always_ff @(posedge clk) begin
      if (enter_next) begin
        column  <= '0;
        row_end <= (next_last_column == 3'd0);
      end else if (enter_row) begin
        column  <= '0;
        row_end <= (last_column == 3'd0);
      end else if (advance) begin
        column  <= column + 3'd1;
        row_end <= (column + 3'd1 == own_last_column);
      end
    end

    always_ff @(posedge clk) begin
      if (enter_next) begin
        word  <= '0;
        first <= 1'b1;
        last  <= (next_last_word == 8'd0);
      end else if (advance) begin
        word  <= word + 8'd1;
        first <= 1'b0;
        last  <= (word + 8'd1 == own_last_word);
      end
    end

    assign ray_valid[k] = (state[k] == EMIT);
    assign ray_data[k]  = {1'b0, last, first, own_seq, word,
                           direction[2][23:7], direction[1][23:7], direction[0][23:7]};
  end

endmodule
