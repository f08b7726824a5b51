// We keep every crossing between clk_fabric and clk_sample here, apart from the
// fabric's synchronizer of the sample reset in the top. Single bits pass two-flop synchronizers, a result crosses as
// held registers announced by a toggle, and a window read runs a four-phase request and
// acknowledge handshake. A read that times out after 64 fabric cycles keeps its request
// up until the late acknowledge has come and gone, so that answer never reaches a later read.
module acq_cdc #(
  parameter int LANES = 14
) (
  input  logic                  clk_fabric,
  input  logic                  rst_fabric_n,
  input  logic                  clk_sample,
  input  logic                  rst_sample_n,

  input  logic                  ctrl_enable,
  output logic                  enable_sync,
  input  logic                  busy,
  output logic                  status_running,
  output logic                  status_busy,

  input  logic                  result_loaded,
  input  logic [63:0]           result_word,
  input  logic [31:0]           result_noise,
  input  logic [LANES-1:0][8:0] lane_offset,
  output logic                  status_update,
  output logic [63:0]           status_word,
  output logic [31:0]           status_noise,
  output logic [LANES-1:0][8:0] status_offset,

  input  logic                  sample_in_reset,
  input  logic                  win_start,
  input  logic [3:0]            win_lane,
  input  logic [8:0]            win_lag,
  output logic                  win_done,
  output logic                  win_error,
  output logic [31:0]           win_data,

  output logic                  rd_req,
  output logic [3:0]            rd_lane,
  output logic [8:0]            rd_lag,
  input  logic                  rd_valid,
  input  logic [31:0]           rd_data
);

  // Enable to the sample domain
  acq_sync u_enable_sync (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  // Status bits to the fabric
  logic running_sample;
  logic busy_sample;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      running_sample <= 1'b0;
      busy_sample    <= 1'b0;
    end else begin
      running_sample <= enable_sync;
      busy_sample    <= busy;
    end
  end

  acq_sync #(.WIDTH(2)) u_status_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     ({busy_sample, running_sample}),
    .q     ({status_busy, status_running})
  );

  // Result capture, sample side
  logic                  result_toggle;
  logic [63:0]           held_word;
  logic [31:0]           held_noise;
  logic [LANES-1:0][8:0] held_offset;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      result_toggle <= 1'b0;
    end else if (result_loaded) begin
      result_toggle <= ~result_toggle;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (result_loaded) begin
      held_word   <= result_word;
      held_noise  <= result_noise;
      held_offset <= lane_offset;
    end
  end

  // Result toggle, fabric side
  logic       toggle_sync;
  logic       toggle_late;
  logic       toggle_seen;
  logic [3:0] settle;
  logic       settled;

  acq_sync u_toggle_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (result_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      toggle_late <= 1'b0;
      toggle_seen <= 1'b0;
      settle      <= '0;
    end else begin
      toggle_late <= toggle_sync;
      toggle_seen <= toggle_late;
      settle      <= sample_in_reset ? '0 : {settle[2:0], 1'b1};
    end
  end

  // A sample reset clears the toggle, and a fabric reset clears this side's
  // copy of it, so either can show a change that is no result. Changes are
  // taken only after four cycles clear of both resets. The extra stage makes
  // the change that a sample reset causes arrive no earlier than
  // sample_in_reset, whose synchronizer may resolve one edge apart.
  assign settled       = settle[3];
  assign status_update = (toggle_late != toggle_seen) && settled && !sample_in_reset;
  assign status_word   = held_word;
  assign status_noise  = held_noise;
  assign status_offset = held_offset;

  // Window handshake, fabric side
  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_t;

  handshake_t handshake;
  logic       request;
  logic [3:0] request_lane;
  logic [8:0] request_lag;
  logic       read_open;
  logic       start_waiting;
  logic [5:0] read_timer;
  logic       answer_busy_taken;
  logic       acknowledge_sync;
  logic       acknowledge;
  logic       answer_busy;
  logic [31:0] answer_data;

  // A request goes out from idle once the settle has passed and the last
  // acknowledge has fallen
  logic send_request;

  assign send_request = !sample_in_reset && handshake == HANDSHAKE_IDLE
                     && (win_start || start_waiting) && settled && !acknowledge_sync;

  acq_sync u_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      handshake         <= HANDSHAKE_IDLE;
      request           <= 1'b0;
      read_open         <= 1'b0;
      start_waiting     <= 1'b0;
      read_timer        <= '0;
      answer_busy_taken <= 1'b0;
      win_done          <= 1'b0;
      win_error         <= 1'b0;
      win_data          <= '0;
    end else begin
      win_done  <= 1'b0;
      win_error <= 1'b0;

      if (read_open) begin
        read_timer <= read_timer + 6'd1;
      end

      if (sample_in_reset) begin
        // withdraw and wait out the reset
        request       <= 1'b0;
        handshake     <= HANDSHAKE_RELEASE;
        read_open     <= 1'b0;
        start_waiting <= 1'b0;
        if (read_open || win_start || start_waiting) begin
          win_done  <= 1'b1;
          win_error <= 1'b1;
        end
      end else begin
        case (handshake)
          // After either reset the acknowledge synchronizer needs a few
          // cycles to show an acknowledge that the reset cut, so a read
          // waits until the settle has passed before its request goes out.
          HANDSHAKE_IDLE: begin
            if ((win_start || start_waiting) && !settled) begin
              start_waiting <= 1'b1;
            end else if (send_request) begin
              start_waiting <= 1'b0;
              handshake     <= HANDSHAKE_REQUEST;
              request       <= 1'b1;
              read_open     <= 1'b1;
              read_timer    <= '0;
            end else if (win_start || start_waiting) begin
              start_waiting <= 1'b0;
              win_done      <= 1'b1;
              win_error     <= 1'b1;
            end
          end

          HANDSHAKE_REQUEST: begin
            if (acknowledge_sync) begin
              handshake         <= HANDSHAKE_RELEASE;
              request           <= 1'b0;
              answer_busy_taken <= answer_busy;
              win_data          <= answer_data;
            end
          end

          default: begin
            if (!acknowledge_sync) begin
              handshake <= HANDSHAKE_IDLE;
            end
          end
        endcase

        // finish the bus read
        if (handshake != HANDSHAKE_IDLE && win_start) begin
          win_done  <= 1'b1;
          win_error <= 1'b1;
        end else if (read_open && handshake == HANDSHAKE_RELEASE && !acknowledge_sync) begin
          read_open <= 1'b0;
          win_done  <= 1'b1;
          win_error <= answer_busy_taken;
        end else if (read_open && read_timer == 6'd63) begin
          read_open <= 1'b0;
          win_done  <= 1'b1;
          win_error <= 1'b1;
        end
      end
    end
  end

  // Window handshake, sample side
  logic request_sync;
  logic request_seen;
  logic reading;
  logic stale;

  acq_sync u_request_sync (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (request),
    .q     (request_sync)
  );

  // A fabric reset withdraws the request at any point of the handshake,
  // and the fabric's acknowledge synchronizer restarts from 0. A lane read
  // whose request falls before its answer comes is therefore answered to
  // nobody, and a new request waits until that read has ended.
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      request_seen <= 1'b0;
      reading      <= 1'b0;
      stale        <= 1'b0;
      rd_req       <= 1'b0;
      rd_lane      <= '0;
      rd_lag       <= '0;
      acknowledge  <= 1'b0;
    end else begin
      rd_req <= 1'b0;

      if (!request_sync) begin
        request_seen <= 1'b0;
      end else if (!request_seen && !reading) begin
        request_seen <= 1'b1;
        if (busy) begin
          acknowledge <= 1'b1;
        end else begin
          rd_req  <= 1'b1;
          rd_lane <= request_lane;
          rd_lag  <= request_lag;
          reading <= 1'b1;
        end
      end

      if (reading && rd_valid) begin
        reading <= 1'b0;
        stale   <= 1'b0;
        if (!stale && request_sync) begin
          acknowledge <= 1'b1;
        end
      end else if (reading && !request_sync) begin
        stale <= 1'b1;
      end

      if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The words that the other domain takes as data have no reset, so that
  // neither reset changes them while the other clock may be taking them.
  // The fabric takes the answer only while the acknowledge is up, and the
  // sample domain takes the lane and lag only while the request is up.
  always_ff @(posedge clk_fabric) begin
    if (send_request) begin
      request_lane <= win_lane;
      request_lag  <= win_lag;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (request_sync && !request_seen && !reading && busy) begin
      answer_busy <= 1'b1;
    end else if (reading && rd_valid && !stale && request_sync) begin
      answer_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (reading && rd_valid) begin
      answer_data <= rd_data;
    end
  end

endmodule
