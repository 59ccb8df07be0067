module ahb_regs
  import ecu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output config_t     committed_config,
  input  status_t     status,
  input  logic        busy
);

  localparam logic [31:0] BLOCK_ID = 32'h4543_5531;

  // register offsets, word index
  localparam logic [9:0] ID_REG = 10'h000;
  localparam logic [9:0] CONTROL_REG = 10'h001;
  localparam logic [9:0] STATUS_REG = 10'h002;
  localparam logic [9:0] HEIGHT_REG = 10'h003;
  localparam logic [9:0] STRIDE_REG = 10'h004;
  localparam logic [9:0] VEC_BASE_REG = 10'h005;
  localparam logic [9:0] PREV_Y_BASE_REG = 10'h006;
  localparam logic [9:0] PREV_C_BASE_REG = 10'h007;
  localparam logic [9:0] BEFORE_Y_BASE_REG = 10'h008;
  localparam logic [9:0] BEFORE_C_BASE_REG = 10'h009;
  localparam logic [9:0] OUT_Y_BASE_REG = 10'h00A;
  localparam logic [9:0] OUT_C_BASE_REG = 10'h00B;
  localparam logic [9:0] FRAME_CYCLES_REG = 10'h00C;
  localparam logic [9:0] BLOCK_CYCLES_REG = 10'h00D;

  // transfer phases
  logic       accept;
  logic       size_ok;
  logic       write_phase;
  logic       read_wait;
  logic       error_wait;
  logic [9:0] data_addr;

  assign accept = hsel && hready && htrans[1];
  assign size_ok = hsize == 3'd2;

  // The address phase is sampled in every cycle, outside the synchronized reset,
  // so that a transfer in the first cycle after rst_fabric_n rises is kept. The
  // bus carries only IDLE transfers while rst_fabric_n is low.
  always_ff @(posedge clk) begin
    write_phase <= accept && size_ok && hwrite;
    read_wait <= accept && size_ok && !hwrite;
    error_wait <= accept && !size_ok;
  end

  // hreadyout resets low and rises on the first edge after the synchronized reset ends.
  // An error taken in the last cycle of that reset starts its two-cycle response late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
    end else if (error_wait) begin
      hresp <= 1'b1;
    end else if (read_wait) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= !accept || (size_ok && hwrite);
      hresp <= accept && !size_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !read_wait && !error_wait) begin
      data_addr <= haddr[11:2];
    end
  end

  // programmed set
  logic [7:0]  height;
  logic [15:0] stride;
  logic [31:0] vec_base;
  logic [31:0] prev_y_base;
  logic [31:0] prev_c_base;
  logic [31:0] before_y_base;
  logic [31:0] before_c_base;
  logic [31:0] out_y_base;
  logic [31:0] out_c_base;
  logic        set_valid;

  assign set_valid = vec_base[5:0] == '0
                  && prev_y_base[5:0] == '0
                  && prev_c_base[5:0] == '0
                  && before_y_base[5:0] == '0
                  && before_c_base[5:0] == '0
                  && out_y_base[5:0] == '0
                  && out_c_base[5:0] == '0
                  && stride[5:0] == '0
                  && stride >= 16'd768
                  && height != 8'd0
                  && height <= 8'(MAX_BLOCK_ROWS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      height <= '0;
      stride <= '0;
      vec_base <= '0;
      prev_y_base <= '0;
      prev_c_base <= '0;
      before_y_base <= '0;
      before_c_base <= '0;
      out_y_base <= '0;
      out_c_base <= '0;
    end else if (write_phase) begin
      case (data_addr)
        HEIGHT_REG: height <= hwdata[7:0];
        STRIDE_REG: stride <= hwdata[15:0];
        VEC_BASE_REG: vec_base <= hwdata;
        PREV_Y_BASE_REG: prev_y_base <= hwdata;
        PREV_C_BASE_REG: prev_c_base <= hwdata;
        BEFORE_Y_BASE_REG: before_y_base <= hwdata;
        BEFORE_C_BASE_REG: before_c_base <= hwdata;
        OUT_Y_BASE_REG: out_y_base <= hwdata;
        OUT_C_BASE_REG: out_c_base <= hwdata;
        default: ;
      endcase
    end
  end

  // commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_config <= '0;
    end else if (write_phase && data_addr == CONTROL_REG && hwdata[0]) begin
      committed_config.committed <= 1'b1;
      committed_config.valid <= set_valid;
      committed_config.vec_base <= vec_base[31:6];
      committed_config.prev_y_base <= prev_y_base[31:6];
      committed_config.prev_c_base <= prev_c_base[31:6];
      committed_config.before_y_base <= before_y_base[31:6];
      committed_config.before_c_base <= before_c_base[31:6];
      committed_config.out_y_base <= out_y_base[31:6];
      committed_config.out_c_base <= out_c_base[31:6];
      committed_config.stride <= stride[15:6];
      committed_config.height <= height;
    end
  end

  // read data, sampled at the end of the wait state
  logic [31:0] read_value;

  always_comb begin
    case (data_addr)
      ID_REG: read_value = BLOCK_ID;
      STATUS_REG: read_value = {25'd0,
                                status.write_error,
                                status.read_error,
                                status.refused,
                                1'b0,
                                busy,
                                set_valid,
                                committed_config.committed};
      HEIGHT_REG: read_value = {24'd0, height};
      STRIDE_REG: read_value = {16'd0, stride};
      VEC_BASE_REG: read_value = vec_base;
      PREV_Y_BASE_REG: read_value = prev_y_base;
      PREV_C_BASE_REG: read_value = prev_c_base;
      BEFORE_Y_BASE_REG: read_value = before_y_base;
      BEFORE_C_BASE_REG: read_value = before_c_base;
      OUT_Y_BASE_REG: read_value = out_y_base;
      OUT_C_BASE_REG: read_value = out_c_base;
      FRAME_CYCLES_REG: read_value = status.frame_cycles;
      BLOCK_CYCLES_REG: read_value = status.block_cycles;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (read_wait) begin
      hrdata <= read_value;
    end
  end

endmodule
