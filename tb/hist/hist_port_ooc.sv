// one SRAM port with its four banks, registered at every boundary for out-of-context timing
module hist_port_ooc
  import pet_pkg::*;
  import hist_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic               keep_reset,

  input  logic [3:0]         queue_valid,
  input  hist_cmd_t          queue_command [4],
  output logic [3:0]         queue_pop,
  input  logic               command_valid,
  input  port_command_t      command,
  output logic               fifo_valid,
  output readout_data_t      fifo_data,
  input  logic               fifo_ready,
  input  logic [5:0]         fifo_count,
  input  logic               fifo_flushing,

  output logic [18:0]        pad_address,
  output logic               pad_ce_n,
  output logic               pad_we_n,
  output logic               pad_oe_n,
  output logic [35:0]        pad_data_out,
  output logic               pad_data_off,
  input  logic [35:0]        pad_data_in,

  output logic [15:0]        half_states,
  output logic [3:0]         initialized,
  output logic               parity_error,
  output logic               protocol_error
);

  logic [3:0]         queue_valid_q;
  hist_cmd_t          queue_command_q [4];
  logic [3:0]         queue_pop_d;
  logic               command_valid_q;
  port_command_t      command_q;
  logic               fifo_valid_d;
  readout_data_t      fifo_data_d;
  logic               fifo_ready_q;
  logic [5:0]         fifo_count_q;
  logic               fifo_flushing_q;
  logic [18:0]        pad_address_d;
  logic               pad_ce_n_d;
  logic               pad_we_n_d;
  logic               pad_oe_n_d;
  logic [35:0]        pad_data_out_d;
  logic               pad_data_off_d;
  logic [35:0]        pad_data_in_q;
  access_t            port_access;
  logic [35:0]        read_data;

  always_ff @(posedge clock) begin
    queue_valid_q <= queue_valid;
    queue_command_q <= queue_command;
    queue_pop <= queue_pop_d;
    command_valid_q <= command_valid;
    command_q <= command;
    fifo_valid <= fifo_valid_d;
    fifo_data <= fifo_data_d;
    fifo_ready_q <= fifo_ready;
    fifo_count_q <= fifo_count;
    fifo_flushing_q <= fifo_flushing;
    pad_address <= pad_address_d;
    pad_ce_n <= pad_ce_n_d;
    pad_we_n <= pad_we_n_d;
    pad_oe_n <= pad_oe_n_d;
    pad_data_out <= pad_data_out_d;
    pad_data_off <= pad_data_off_d;
    pad_data_in_q <= pad_data_in;
  end

  hist_device #(.PORT(1'b0), .PAIRS(88), .FIFO_LOG2(5)) device (
    .clock, .reset, .keep_reset,
    .queue_valid(queue_valid_q), .queue_command(queue_command_q), .queue_pop(queue_pop_d),
    .command_valid(command_valid_q), .command(command_q),
    .fifo_valid(fifo_valid_d), .fifo_data(fifo_data_d), .fifo_ready(fifo_ready_q),
    .fifo_count(fifo_count_q), .fifo_flushing(fifo_flushing_q),
    .port_access, .port_read_data(read_data),
    .half_states, .initialized, .parity_error, .protocol_error
  );

  sram_port port (
    .clock, .reset,
    .access_valid(port_access.valid), .access_write(port_access.write),
    .access_address(port_access.address), .access_data(port_access.data), .read_data,
    .pad_address(pad_address_d), .pad_ce_n(pad_ce_n_d), .pad_we_n(pad_we_n_d), .pad_oe_n(pad_oe_n_d),
    .pad_data_out(pad_data_out_d), .pad_data_off(pad_data_off_d), .pad_data_in(pad_data_in_q)
  );

endmodule
