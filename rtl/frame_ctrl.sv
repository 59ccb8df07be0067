module frame_ctrl
  import ecu_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    start,
  output logic    done,
  output logic    config_req,
  input  logic    config_ack,
  input  config_t held_config,
  output config_t frame_config,
  output logic    frame_start,
  output logic    unit_clock_en,
  input  logic    band_ready,
  input  logic    first_block,
  input  logic    frame_written,
  input  logic    vec_error,
  input  logic    ref_error,
  input  logic    pix_error,
  output logic    busy,
  output status_t status,
  output logic    status_req,
  input  logic    status_ack
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    LAUNCH,
    RUN
  } state_t;

  state_t state;
  logic   accept;
  logic   fetched;
  logic   config_ok;
  logic   refuse;
  logic   frame_end;
  logic   finish;

  assign accept = state == IDLE && start && !done && band_ready;
  assign fetched = state == FETCH && config_req && config_ack;
  assign config_ok = held_config.committed && held_config.valid;
  assign refuse = fetched && !config_ok;

  // frame_written still shows the previous frame in the frame_start cycle
  assign frame_end = state == RUN && frame_written && !frame_start;
  assign finish = refuse || frame_end;

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      config_req <= 1'b0;
      frame_config <= '0;
      frame_start <= 1'b0;
      unit_clock_en <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetched) begin
            frame_config <= held_config;
            config_req <= 1'b0;
            unit_clock_en <= config_ok;
            if (config_ok) begin
              state <= LAUNCH;
            end else begin
              state <= IDLE;
            end
          end else if (!config_ack) begin
            config_req <= 1'b1;
          end
        end
        LAUNCH: begin
          frame_start <= 1'b1;
          state <= RUN;
        end
        RUN: begin
          if (frame_end) begin
            unit_clock_en <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // decoder handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        done <= 1'b1;
      end else if (!start) begin
        done <= 1'b0;
      end
    end
  end

  // frame and block cycle counts
  logic [31:0] frame_count;
  logic [31:0] block_count;
  logic        block_counting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      block_count <= '0;
      block_counting <= 1'b0;
    end else begin
      if (accept) begin
        frame_count <= 32'd1;
      end else if (busy) begin
        frame_count <= frame_count + 32'd1;
      end
      if (accept || frame_end) begin
        block_counting <= 1'b0;
      end else if (state == RUN && first_block) begin
        block_counting <= 1'b1;
        block_count <= 32'd1;
      end else if (block_counting) begin
        block_count <= block_count + 32'd1;
      end
    end
  end

  // status of the last frame
  // A short refused frame can end while the previous status transfer is
  // still in its handshake, so the result waits here until the transfer
  // is over and the status output stays stable throughout.
  status_t result;
  logic    result_pending;
  logic    status_load;

  always_ff @(posedge clk) begin
    if (finish) begin
      result.refused <= refuse;
      result.read_error <= frame_end && (vec_error || ref_error);
      result.write_error <= frame_end && pix_error;
      result.frame_cycles <= frame_count + 32'd1;
      result.block_cycles <= frame_end ? block_count : '0;
    end
  end

  // The status output has no reset, so that a core reset during a transfer
  // cannot change it while clk_fabric captures it. Its load enable is a single
  // flop for the same reason, since a reset's assertion can only clear it.
  always_ff @(posedge clk) begin
    if (status_load) begin
      status <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_load <= 1'b0;
      status_req <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      status_load <= result_pending && !status_req && !status_ack && !status_load;
      if (status_req && status_ack) begin
        status_req <= 1'b0;
      end else if (status_load) begin
        status_req <= 1'b1;
      end
      if (finish) begin
        result_pending <= 1'b1;
      end else if (status_load) begin
        result_pending <= 1'b0;
      end
    end
  end

endmodule
