// Every fold of the broadcast correlation stream is scaled and added into the
// lane's bank at (lag + o) mod 508, and o moves by one chip at a fold boundary
// whenever the drift accumulator crosses half a chip. In the last fold we square
// each new sum for the peak and the noise floor. Afterwards the same read port
// serves the first-path pass and the window reads.
module acq_lane #(
  parameter int INDEX = 0,
  parameter int LANES = 12,
  // 1: the bank's read address and read enable come from registers that
  // take next cycle's values, so that only wire lies between them and the
  // macro, whose clock leads the lane's
  parameter bit REGISTERED_READ = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,
  input  logic        start,
  input  logic        abort,
  input  logic [3:0]  corr_shift,
  input  logic [27:0] rate_base,
  input  logic [18:0] rate_step,
  input  logic [15:0] noise_min,
  input  logic        bc_valid,
  input  logic [8:0]  bc_lag,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic [13:0] bc_corr_i,
  input  logic [13:0] bc_corr_q,
  input  logic        fp_start,
  input  logic [3:0]  fp_lane,
  input  logic [8:0]  fp_first_lag,
  input  logic [8:0]  fp_count,
  input  logic [39:0] fp_threshold,
  input  logic        rd_req,
  input  logic [3:0]  rd_lane,
  input  logic [8:0]  rd_lag,
  output logic        done,
  output logic [31:0] peak_mag,
  output logic [8:0]  peak_lag,
  output logic [31:0] noise_floor,
  output logic        saturated,
  output logic [8:0]  offset,
  output logic        fp_done,
  output logic [8:0]  fp_lag,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  localparam int LANE_FACTOR = 2 * INDEX - (LANES - 1);
  localparam logic signed [28:0] HALF_CHIP = 29'sd50_000_000;
  localparam logic signed [28:0] ONE_CHIP = 29'sd100_000_000;

  // (R + 2^S) >> (S + 1)
  function automatic logic signed [12:0] scale(input logic [13:0] corr, input logic [3:0] shift);
    logic signed [16:0] rounded;
    rounded = 17'(signed'(corr)) + (17'sd1 <<< shift);
    return 13'(rounded >>> ({1'b0, shift} + 5'd1));
  endfunction

  // {clamped, sat16(value + addend)}
  function automatic logic [16:0] add_saturate(input logic [15:0] value, input logic signed [12:0] addend);
    logic signed [16:0] total;
    total = 17'(signed'(value)) + 17'(addend);
    if (total[16] != total[15]) begin
      return {1'b1, total[16], {15{~total[16]}}};
    end
    return {1'b0, total[15:0]};
  endfunction

  // x^2 as 8-bit halves: {hi*hi, hi*lo, lo*lo}
  function automatic logic [46:0] square_parts(input logic [15:0] value);
    logic signed [7:0]  high;
    logic signed [8:0]  low;
    logic [14:0]        high_square;
    logic [15:0]        middle;
    logic [15:0]        low_square;
    high = value[15:8];
    low = {1'b0, value[7:0]};
    high_square = high * high;
    middle = high * low;
    low_square = value[7:0] * value[7:0];
    return {high_square, middle, low_square};
  endfunction

  function automatic logic [31:0] square_join(input logic [46:0] parts);
    return {1'b0, parts[46:32], 16'b0} + (32'(signed'(parts[31:16])) <<< 9) + {16'b0, parts[15:0]};
  endfunction

  logic lane_clk;
  logic sram_clk;
  logic lane_enable;
  logic sram_enable;

  logic fp_command;
  logic rd_command;

  assign fp_command = fp_start & (fp_lane == 4'(INDEX));
  assign rd_command = rd_req & (rd_lane == 4'(INDEX));

  // Local copy of the scaling, on the free clock because the lane's own
  // clock starts with the first lag that uses it
  logic [3:0] corr_shift_local;

  always_ff @(posedge clk) begin
    corr_shift_local <= corr_shift;
  end

  // Input registers
  logic        armed;
  logic        in_stream;
  logic [8:0]  in_lag;
  logic        in_first;
  logic        in_last;
  logic [13:0] in_corr_i;
  logic [13:0] in_corr_q;

  // A stream that is still in flight when abort arrives must not reach the
  // bank or raise done, so we take bc_valid only between start and abort.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      in_stream <= 1'b0;
    end else begin
      armed     <= (armed | start) & ~abort;
      in_stream <= bc_valid & armed & ~abort;
    end
  end

  always_ff @(posedge lane_clk) begin
    in_lag    <= bc_lag;
    in_first  <= bc_first;
    in_last   <= bc_last;
    in_corr_i <= bc_corr_i;
    in_corr_q <= bc_corr_q;
  end

  // Drift and next offset
  logic signed [24:0] step_product;
  logic signed [27:0] drift;
  logic signed [28:0] accumulator;
  logic signed [28:0] drift_sum;
  logic signed [28:0] accumulator_next;
  logic [8:0]         offset_next;

  // The rates come from the configuration copy across the die, so they are
  // registered here before any arithmetic.
  logic [27:0] rate_base_local;
  logic [18:0] rate_step_local;

  always_ff @(posedge lane_clk) begin
    rate_base_local <= rate_base;
    rate_step_local <= rate_step;
    step_product    <= 25'(signed'({1'b0, rate_step_local}) * LANE_FACTOR);
    drift           <= signed'(rate_base_local) + 28'(step_product);
    drift_sum    <= accumulator + 29'(drift);
    if (drift_sum >= HALF_CHIP) begin
      accumulator_next <= drift_sum - ONE_CHIP;
      offset_next      <= (offset == 9'd0) ? 9'd507 : offset - 9'd1;
    end else if (drift_sum < -HALF_CHIP) begin
      accumulator_next <= drift_sum + ONE_CHIP;
      offset_next      <= (offset == 9'd507) ? 9'd0 : offset + 9'd1;
    end else begin
      accumulator_next <= drift_sum;
      offset_next      <= offset;
    end
  end

  // Fold boundary
  logic       boundary;
  logic [8:0] fold_offset;

  assign boundary = in_stream & (in_lag == 9'd0);

  always_comb begin
    if (boundary && in_first) begin
      fold_offset = 9'd0;
    end else if (boundary) begin
      fold_offset = offset_next;
    end else begin
      fold_offset = offset;
    end
  end

  // The offset is cleared by fold 0 rather than by start. A window read that
  // was accepted just before the strobe can still be in flight after start,
  // and it must see the old offset.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 9'd0;
    end else begin
      offset <= fold_offset;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (boundary) begin
      accumulator <= in_first ? 29'sd0 : accumulator_next;
    end
  end

  // Window and first-path requests
  logic        window_wait;
  logic        service_window;
  logic        fp_active;
  logic [8:0]  service_lag;
  logic [8:0]  fp_remaining;
  logic [39:0] fp_limit;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait    <= 1'b0;
      service_window <= 1'b0;
      fp_active      <= 1'b0;
    end else begin
      window_wait    <= rd_command;
      service_window <= window_wait;
      if (abort) begin
        fp_active <= 1'b0;
      end else if (fp_command) begin
        fp_active <= 1'b1;
      end else if (fp_active && fp_remaining == 9'd1) begin
        fp_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rd_command) begin
      service_lag <= rd_lag;
    end else if (fp_command) begin
      service_lag <= fp_first_lag;
    end else if (fp_active) begin
      service_lag <= (service_lag == 9'd507) ? 9'd0 : service_lag + 9'd1;
    end
    if (fp_command) begin
      fp_remaining <= fp_count;
      fp_limit     <= fp_threshold;
    end else if (fp_active) begin
      fp_remaining <= fp_remaining - 9'd1;
    end
  end

  // Bank address and pending-write compare
  logic [8:0]  read_lag;
  logic [9:0]  address_sum;
  logic [8:0]  bank_address;
  logic        hit_recent;
  logic        hit_older;
  logic        stream_read;
  logic        read_enable;

  logic        stage_stream;
  logic        stage_fp;
  logic        stage_window;
  logic [8:0]  stage_address;
  logic        stage_final;
  logic        stage_fp_last;
  logic [12:0] stage_addend_i;
  logic [12:0] stage_addend_q;
  logic        select_read;
  logic        select_zero;
  logic        select_recent;

  logic        sum_stream;
  logic        sum_fp;
  logic        sum_window;
  logic [31:0] sum_word;
  logic [8:0]  sum_address;
  logic        sum_clamped;
  logic        sum_final;
  logic        sum_fp_last;

  logic        held_stream;
  logic [31:0] held_word;

  assign read_lag     = in_stream ? in_lag : service_lag;
  assign address_sum  = {1'b0, read_lag} + {1'b0, fold_offset};
  assign bank_address = (address_sum >= 10'd508) ? 9'(address_sum - 10'd508) : address_sum[8:0];

  assign hit_recent  = stage_stream & (bank_address == stage_address);
  assign hit_older   = sum_stream & (bank_address == sum_address);
  assign stream_read = in_stream & ~in_first & ~hit_recent & ~hit_older;
  assign read_enable = stream_read | service_window | fp_active;

  // Read stage (the macro takes the address at the same edge)
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_stream <= 1'b0;
      stage_fp     <= 1'b0;
      stage_window <= 1'b0;
    end else begin
      stage_stream <= in_stream & ~abort;
      stage_fp     <= fp_active & ~abort;
      stage_window <= service_window;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage_address  <= bank_address;
    stage_final    <= in_last;
    stage_fp_last  <= fp_remaining == 9'd1;
    stage_addend_i <= in_stream ? scale(in_corr_i, corr_shift_local) : 13'sd0;
    stage_addend_q <= in_stream ? scale(in_corr_q, corr_shift_local) : 13'sd0;
    select_read    <= ~in_stream | stream_read;
    select_zero    <= in_first;
    select_recent  <= hit_recent;
  end

  // Sum stage
  logic [31:0] read_data;
  logic [16:0] from_read_i;
  logic [16:0] from_read_q;
  logic [16:0] bypass_i;
  logic [16:0] bypass_q;
  logic [16:0] next_i;
  logic [16:0] next_q;

  // Only the read operand arrives late, so the bypass sums are formed beside
  // it and the select is the last gate before the sum register.
  assign from_read_i = add_saturate(read_data[31:16], stage_addend_i);
  assign from_read_q = add_saturate(read_data[15:0], stage_addend_q);

  always_comb begin
    if (select_zero) begin
      bypass_i = {1'b0, 16'(signed'(stage_addend_i))};
      bypass_q = {1'b0, 16'(signed'(stage_addend_q))};
    end else if (select_recent) begin
      bypass_i = add_saturate(sum_word[31:16], stage_addend_i);
      bypass_q = add_saturate(sum_word[15:0], stage_addend_q);
    end else begin
      bypass_i = add_saturate(held_word[31:16], stage_addend_i);
      bypass_q = add_saturate(held_word[15:0], stage_addend_q);
    end
  end

  assign next_i = select_read ? from_read_i : bypass_i;
  assign next_q = select_read ? from_read_q : bypass_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stream  <= 1'b0;
      sum_fp      <= 1'b0;
      sum_window  <= 1'b0;
      held_stream <= 1'b0;
    end else begin
      sum_stream  <= stage_stream & ~abort;
      sum_fp      <= stage_fp & ~abort;
      sum_window  <= stage_window;
      held_stream <= sum_stream & ~abort;
    end
  end

  always_ff @(posedge lane_clk) begin
    sum_word    <= {next_i[15:0], next_q[15:0]};
    sum_clamped <= next_i[16] | next_q[16];
    sum_address <= stage_address;
    sum_final   <= stage_final;
    sum_fp_last <= stage_fp_last;
    held_word   <= sum_word;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (start) begin
      saturated <= 1'b0;
    end else if (sum_stream && sum_clamped) begin
      saturated <= 1'b1;
    end
  end

  assign rd_valid = sum_window;
  assign rd_data  = sum_window ? sum_word : 32'd0;

  // Read command to the bank
  logic        bank_read_enable;
  logic [8:0]  bank_read_address;

  if (REGISTERED_READ) begin : g_registered_read
    // Each value below is what the signal of the same role takes at the next
    // edge of lane_clk, formed from the D inputs of the registers above, so
    // the registers hold bank_address and read_enable of their own cycle.
    // Where lane_clk stays off, every register that these depend on holds
    // too, and so do the copies.
    logic        next_stream;
    logic        next_boundary;
    logic [8:0]  next_offset_next;
    logic [8:0]  next_fold_offset;
    logic [8:0]  next_service_lag;
    logic        next_fp_active;
    logic [8:0]  next_read_lag;
    logic [9:0]  next_sum;
    logic [8:0]  next_address;
    logic        next_hit_recent;
    logic        next_hit_older;
    logic        next_read_enable;
    logic        read_enable_q;
    logic [8:0]  read_address_q;

    assign next_stream   = bc_valid & armed & ~abort;
    assign next_boundary = next_stream & (bc_lag == 9'd0);

    always_comb begin
      if (drift_sum >= HALF_CHIP) begin
        next_offset_next = (offset == 9'd0) ? 9'd507 : offset - 9'd1;
      end else if (drift_sum < -HALF_CHIP) begin
        next_offset_next = (offset == 9'd507) ? 9'd0 : offset + 9'd1;
      end else begin
        next_offset_next = offset;
      end
      if (next_boundary && bc_first) begin
        next_fold_offset = 9'd0;
      end else if (next_boundary) begin
        next_fold_offset = next_offset_next;
      end else begin
        next_fold_offset = fold_offset;
      end
      if (rd_command) begin
        next_service_lag = rd_lag;
      end else if (fp_command) begin
        next_service_lag = fp_first_lag;
      end else if (fp_active) begin
        next_service_lag = (service_lag == 9'd507) ? 9'd0 : service_lag + 9'd1;
      end else begin
        next_service_lag = service_lag;
      end
      if (abort) begin
        next_fp_active = 1'b0;
      end else if (fp_command) begin
        next_fp_active = 1'b1;
      end else if (fp_active && fp_remaining == 9'd1) begin
        next_fp_active = 1'b0;
      end else begin
        next_fp_active = fp_active;
      end
    end

    assign next_read_lag    = next_stream ? bc_lag : next_service_lag;
    assign next_sum         = {1'b0, next_read_lag} + {1'b0, next_fold_offset};
    assign next_address     = (next_sum >= 10'd508) ? 9'(next_sum - 10'd508) : next_sum[8:0];
    assign next_hit_recent  = in_stream & ~abort & (next_address == bank_address);
    assign next_hit_older   = stage_stream & ~abort & (next_address == stage_address);
    assign next_read_enable = (next_stream & ~bc_first & ~next_hit_recent & ~next_hit_older)
                            | window_wait | next_fp_active;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable_q <= 1'b0;
      end else begin
        read_enable_q <= next_read_enable;
      end
    end

    always_ff @(posedge lane_clk) begin
      read_address_q <= next_address;
    end

    assign bank_read_enable  = read_enable_q;
    assign bank_read_address = read_address_q;
  end else begin : g_direct_read
    assign bank_read_enable  = read_enable;
    assign bank_read_address = bank_address;
  end

  // Bank
  acq_sram u_bank (
    .clk           (sram_clk),
    .test_mode     (test_mode),
    .write_enable  (sum_stream),
    .write_address (sum_address),
    .write_data    (sum_word),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (read_data)
  );

  // Magnitude pipeline
  logic        square_final;
  logic        square_fp;
  logic        square_fp_last;
  logic [46:0] parts_i;
  logic [46:0] parts_q;
  logic        join_final;
  logic        join_fp;
  logic        join_fp_last;
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic        magnitude_final;
  logic        magnitude_fp;
  logic        magnitude_fp_last;
  logic [31:0] magnitude;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_final    <= 1'b0;
      square_fp       <= 1'b0;
      join_final      <= 1'b0;
      join_fp         <= 1'b0;
      magnitude_final <= 1'b0;
      magnitude_fp    <= 1'b0;
    end else begin
      square_final    <= sum_stream & sum_final & ~abort;
      square_fp       <= sum_fp & ~abort;
      join_final      <= square_final & ~abort;
      join_fp         <= square_fp & ~abort;
      magnitude_final <= join_final & ~abort;
      magnitude_fp    <= join_fp & ~abort;
    end
  end

  always_ff @(posedge lane_clk) begin
    parts_i           <= square_parts(sum_word[31:16]);
    parts_q           <= square_parts(sum_word[15:0]);
    square_fp_last    <= sum_fp_last;
    square_i          <= square_join(parts_i);
    square_q          <= square_join(parts_q);
    join_fp_last      <= square_fp_last;
    magnitude         <= square_i + square_q;
    magnitude_fp_last <= join_fp_last;
  end

  // Peak, block sums and floor
  logic [8:0]  result_lag;
  logic        block_complete;
  logic [36:0] block_sum;
  logic [36:0] minimum;
  logic [31:0] floor_limit;

  assign floor_limit = (noise_min == 16'd0) ? 32'd1 : {16'd0, noise_min};

  always_ff @(posedge lane_clk) begin
    if (start) begin
      result_lag <= 9'd0;
    end else if (fp_command) begin
      result_lag <= fp_first_lag;
    end else if (magnitude_final || magnitude_fp) begin
      result_lag <= (result_lag == 9'd507) ? 9'd0 : result_lag + 9'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      peak_mag <= 32'd0;
      peak_lag <= 9'd0;
      minimum  <= '1;
    end else begin
      if (magnitude_final && magnitude > peak_mag) begin
        peak_mag <= magnitude;
        peak_lag <= result_lag;
      end
      if (block_complete && block_sum < minimum) begin
        minimum <= block_sum;
      end
    end
    if (magnitude_final) begin
      block_sum   <= (result_lag[4:0] == 5'd0) ? {5'd0, magnitude} : block_sum + {5'd0, magnitude};
      noise_floor <= (minimum[36:5] > floor_limit) ? minimum[36:5] : floor_limit;
    end
  end

  // Lags 480 to 507 form no block
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_complete <= 1'b0;
      done           <= 1'b0;
    end else begin
      block_complete <= magnitude_final & (result_lag[4:0] == 5'd31) & (result_lag < 9'd480) & ~abort;
      if (start || abort) begin
        done <= 1'b0;
      end else if (magnitude_final && result_lag == 9'd507) begin
        done <= 1'b1;
      end
    end
  end

  // First-path test
  logic       passing;
  logic       fp_found;
  logic [8:0] fp_result;

  assign passing = {4'd0, magnitude, 4'd0} > fp_limit;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      fp_found <= 1'b0;
      fp_done  <= 1'b0;
    end else begin
      if (fp_command) begin
        fp_found <= 1'b0;
      end else if (magnitude_fp && passing) begin
        fp_found <= 1'b1;
      end
      fp_done <= magnitude_fp & magnitude_fp_last & ~abort;
    end
  end

  // With no lag passing, the last lag tested is reported
  always_ff @(posedge lane_clk) begin
    if (magnitude_fp && !fp_found && (passing || magnitude_fp_last)) begin
      fp_result <= result_lag;
    end
  end

  assign fp_lag = fp_done ? fp_result : 9'd0;

  // Clock gates
  assign lane_enable = start | abort | bc_valid | fp_command | rd_command
                     | in_stream | window_wait | service_window | fp_active
                     | stage_stream | stage_fp | stage_window
                     | sum_stream | sum_fp | sum_window | held_stream
                     | square_final | square_fp | join_final | join_fp
                     | magnitude_final | magnitude_fp | block_complete | fp_done;

  // The macro takes its inputs on a rising edge and reads or writes on the
  // falling edge after it. Each access therefore gets a pulse of its own, and
  // the pulse after a read closes the read latches on an edge.
  assign sram_enable = in_stream | service_window | fp_active
                     | stage_stream | stage_fp | stage_window
                     | sum_stream | held_stream;

  acq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  acq_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

endmodule
