// Register port on cfg_clk: configuration registers, command handoff and the
// status snapshot. A COMMAND write is acknowledged only once the configuration
// transfer has taken the command, which gives the port its back-pressure.

module register_file
  import greipaldin_eq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output config_t     register_config,
  output logic        config_written,
  output command_t    command,
  output logic        command_request,
  input  logic        command_taken,
  input  status_t     register_status
);

  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0001;
  localparam logic [15:0] ADDRESS_CTLE          = 16'h0002;
  localparam logic [15:0] ADDRESS_FFE_INIT01    = 16'h0003;
  localparam logic [15:0] ADDRESS_FFE_INIT23    = 16'h0004;
  localparam logic [15:0] ADDRESS_FFE_INIT4_DFE = 16'h0005;
  localparam logic [15:0] ADDRESS_TARGET        = 16'h0006;
  localparam logic [15:0] ADDRESS_ADAPT         = 16'h0007;
  localparam logic [15:0] ADDRESS_COMMAND       = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0010;
  localparam logic [15:0] ADDRESS_RECORD_COUNT  = 16'h0011;
  localparam logic [15:0] ADDRESS_DROPPED_COUNT = 16'h0012;
  localparam logic [15:0] ADDRESS_FFE_TAP01     = 16'h0013;
  localparam logic [15:0] ADDRESS_FFE_TAP23     = 16'h0014;
  localparam logic [15:0] ADDRESS_FFE_TAP4_DFE  = 16'h0015;
  localparam logic [15:0] ADDRESS_LEVEL01       = 16'h0016;
  localparam logic [15:0] ADDRESS_LEVEL23       = 16'h0017;

  localparam config_t CONFIG_DEFAULT = '{
    record_readout: 1'b1,
    ctle:           {8'h00, 8'h00, 8'h40},
    ffe_init:       {10'h000, 10'h000, 10'h000, 10'h000, 10'h100},
    dfe_init:       10'h000,
    target:         {8'h60, 8'h20, 8'hE0, 8'hA0},
    step_ffe:       4'h4,
    step_dfe:       4'h4,
    step_level:     4'h4,
    freeze_ffe:     1'b0,
    freeze_dfe:     1'b0,
    freeze_level:   1'b0
  };

  // pin registers
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) request <= 1'b0;
    else       request <= reg_req;
    write      <= reg_write;
    address    <= reg_addr;
    write_data <= reg_wdata;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    unique case (address)
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_CONTROL:       read_value[0] = register_config.record_readout;
      ADDRESS_CTLE:          read_value[23:0] = register_config.ctle;
      ADDRESS_FFE_INIT01:    read_value = {6'b0, register_config.ffe_init[1], 6'b0, register_config.ffe_init[0]};
      ADDRESS_FFE_INIT23:    read_value = {6'b0, register_config.ffe_init[3], 6'b0, register_config.ffe_init[2]};
      ADDRESS_FFE_INIT4_DFE: read_value = {6'b0, register_config.dfe_init, 6'b0, register_config.ffe_init[4]};
      ADDRESS_TARGET:        read_value = register_config.target;
      ADDRESS_ADAPT:         read_value = {13'b0, register_config.freeze_level, register_config.freeze_dfe,
                                           register_config.freeze_ffe, 4'b0, register_config.step_level,
                                           register_config.step_dfe, register_config.step_ffe};
      ADDRESS_STATUS:        read_value[5:0] = {register_status.core_ready, register_status.record_active,
                                                register_status.cmd_rejected, register_status.hist_busy,
                                                register_status.hist_stopping, register_status.hist_running};
      ADDRESS_RECORD_COUNT:  read_value = register_status.record_count;
      ADDRESS_DROPPED_COUNT: read_value = register_status.dropped_count;
      ADDRESS_FFE_TAP01:     read_value = {6'b0, register_status.ffe_tap[1], 6'b0, register_status.ffe_tap[0]};
      ADDRESS_FFE_TAP23:     read_value = {6'b0, register_status.ffe_tap[3], 6'b0, register_status.ffe_tap[2]};
      ADDRESS_FFE_TAP4_DFE:  read_value = {6'b0, register_status.dfe_tap, 6'b0, register_status.ffe_tap[4]};
      ADDRESS_LEVEL01:       read_value = {6'b0, register_status.level[1], 6'b0, register_status.level[0]};
      ADDRESS_LEVEL23:       read_value = {6'b0, register_status.level[3], 6'b0, register_status.level[2]};
      default:               read_value = '0;
    endcase
  end

  // access
  logic access_open;
  logic config_address;

  assign access_open    = request & ~reg_ack & ~command_request;
  assign config_address = address >= ADDRESS_CONTROL && address <= ADDRESS_ADAPT;

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      register_config <= CONFIG_DEFAULT;
      config_written  <= 1'b0;
      command         <= '0;
      command_request <= 1'b0;
    end else begin
      config_written <= 1'b0;

      if (!request) reg_ack <= 1'b0;

      if (access_open && !write) begin
        reg_rdata <= read_value;
        reg_ack   <= 1'b1;
      end

      if (access_open && write) begin
        reg_rdata      <= '0;
        config_written <= config_address;
        unique case (address)
          ADDRESS_CONTROL:       register_config.record_readout <= write_data[0];
          ADDRESS_CTLE:          register_config.ctle <= write_data[23:0];
          ADDRESS_FFE_INIT01:    {register_config.ffe_init[1], register_config.ffe_init[0]}
                                   <= {write_data[25:16], write_data[9:0]};
          ADDRESS_FFE_INIT23:    {register_config.ffe_init[3], register_config.ffe_init[2]}
                                   <= {write_data[25:16], write_data[9:0]};
          ADDRESS_FFE_INIT4_DFE: {register_config.dfe_init, register_config.ffe_init[4]}
                                   <= {write_data[25:16], write_data[9:0]};
          ADDRESS_TARGET:        register_config.target <= write_data;
          ADDRESS_ADAPT:         {register_config.freeze_level, register_config.freeze_dfe,
                                  register_config.freeze_ffe, register_config.step_level,
                                  register_config.step_dfe, register_config.step_ffe}
                                   <= {write_data[18:16], write_data[11:0]};
          default: ;
        endcase

        // A command waits for the transfer before the write is acknowledged.
        if (address == ADDRESS_COMMAND && write_data[5:0] != '0) begin
          command <= '{adapt_restart: write_data[0], hist_start: write_data[1], hist_stop: write_data[2],
                       hist_clear: write_data[3], hist_dump: write_data[4], counter_clear: write_data[5]};
          command_request <= 1'b1;
        end else begin
          reg_ack <= 1'b1;
        end
      end

      if (command_request && command_taken) begin
        command_request <= 1'b0;
        reg_ack         <= 1'b1;
      end
    end
  end

endmodule
