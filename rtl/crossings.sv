module crossings
  import ecu_pkg::*;
(
  input  logic    clk_core,
  input  logic    core_rst_n,
  input  logic    clk_fabric,
  input  logic    fabric_rst_n,

  input  config_t committed_config,
  input  logic    config_req,
  output logic    config_ack,
  output config_t held_config,

  input  status_t core_status,
  input  logic    status_req,
  output logic    status_ack,
  output status_t fabric_status,

  input  logic    core_busy,
  output logic    fabric_busy
);

  // clock domain crossings of the block:
  //   config_req, clk_core to clk_fabric, through u_config_req_sync
  //   config_ack_fabric, clk_fabric to clk_core, through u_config_ack_sync
  //   held_config, clk_fabric to clk_core, loaded before config_ack rises and read only while it is high
  //   status_req, clk_core to clk_fabric, through u_status_req_sync
  //   status_ack_fabric, clk_fabric to clk_core, through u_status_ack_sync
  //   core_status, clk_core to clk_fabric, captured only while status_req_fabric is high
  //   core_busy, clk_core to clk_fabric, through u_busy_sync

  // configuration handshake
  logic config_req_fabric;
  logic config_ack_fabric;

  sync_cell u_config_req_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (config_req),
    .q     (config_req_fabric)
  );

  // The holding register has no reset because clk_core may be reading it during a
  // fabric reset. Its load enable is a single flop, which a reset's assertion can only
  // clear, and the acknowledge rises one edge after the load, so that a set torn by a
  // reset arriving at the load edge is never acknowledged.
  logic config_load;
  logic config_loaded;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      config_load <= 1'b0;
      config_loaded <= 1'b0;
      config_ack_fabric <= 1'b0;
    end else begin
      config_load <= config_req_fabric && !config_load && !config_loaded;
      config_loaded <= config_req_fabric && (config_load || config_loaded);
      config_ack_fabric <= config_loaded;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (config_load) begin
      held_config <= committed_config;
    end
  end

  sync_cell u_config_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (config_ack_fabric),
    .q     (config_ack)
  );

  // status handshake
  logic status_req_fabric;
  logic status_ack_fabric;

  sync_cell u_status_req_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (status_req),
    .q     (status_req_fabric)
  );

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_status <= '0;
      status_ack_fabric <= 1'b0;
    end else begin
      status_ack_fabric <= status_req_fabric;
      if (status_req_fabric && !status_ack_fabric) begin
        fabric_status <= core_status;
      end
    end
  end

  sync_cell u_status_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (status_ack_fabric),
    .q     (status_ack)
  );

  // busy level
  sync_cell u_busy_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_busy),
    .q     (fabric_busy)
  );

endmodule
