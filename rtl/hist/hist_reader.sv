module hist_reader
  import pet_pkg::*;
  import hist_pkg::*;
#(
  parameter logic PORT = 1'b0,
  parameter int   FIFO_LOG2 = 5
) (
  input  logic                 clock,
  input  logic                 reset,

  input  logic                 command_valid,
  input  port_command_t        command,

  // the next read of this port's bins, taken in a slot that no bank uses
  output logic                 read_valid,
  output logic [18:0]          read_address,
  input  logic                 read_taken,
  output logic [3:0]           tag,

  // readout data of this port's bins, in bin order
  input  logic                 return_valid,
  input  logic [3:0]           return_tag,
  input  logic [35:0]          return_data,
  output logic                 fifo_valid,
  output readout_data_t        fifo_data,
  input  logic                 fifo_ready,
  input  logic [FIFO_LOG2:0]   fifo_count,
  input  logic                 fifo_flushing
);

  logic        active;
  logic        half;
  logic [18:0] next_bin;
  logic [8:0]  remaining;
  logic [19:0] bin;
  logic        own_bin;

  logic        candidate_valid;
  logic        spare_valid;
  logic [18:0] spare_address;
  logic        taken;
  logic        taken_last;
  logic        load;
  logic [3:0]  outstanding;
  logic        credit;

  // reads in flight and words not yet taken by the core never exceed the fifo; the
  // count of reads in flight and the credit are registered, so the credit keeps room
  // for the three reads that they can lag by
  always_ff @(posedge clock) begin
    taken_last <= taken && !reset;
    credit <= 32'(fifo_count) + 32'(outstanding) + 32'd3 < (1 << FIFO_LOG2) - 1;
  end
  assign taken = read_taken;
  // the scan fills a spare register, so a free slot's take reaches only the candidate
  assign load = active && remaining != '0 && !spare_valid;

  assign bin = {half, next_bin};
  // the port bit of the bin's bank
  assign own_bin = (bin[2] ^ bin[8] ^ bin[14]) == PORT;

  assign read_valid = candidate_valid && credit;

  always_ff @(posedge clock) begin
    if (!candidate_valid || taken) begin
      candidate_valid <= spare_valid;
      read_address <= spare_address;
      spare_valid <= 1'b0;
    end

    // scan the chunk and keep the bins of this port
    if (load) begin
      next_bin <= next_bin + 19'd1;
      remaining <= remaining - 9'd1;
      if (own_bin) begin
        spare_valid <= 1'b1;
        spare_address <= device_address(bin);
      end
    end else if (active && remaining == '0 && !spare_valid && !candidate_valid) begin
      active <= 1'b0;
    end

    // a new chunk replaces the one in progress, whose words the core drops by their tag
    if (command_valid && !command.clear) begin
      active <= 1'b1;
      half <= command.half;
      next_bin <= command.first;
      remaining <= command.count;
      tag <= command.tag;
      candidate_valid <= 1'b0;
      spare_valid <= 1'b0;
    end

    if (reset || fifo_flushing) begin
      active <= 1'b0;
      candidate_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      outstanding <= '0;
    else
      outstanding <= outstanding + 4'(taken_last) - 4'(return_valid);
  end

  logic unused;
  assign unused = ^command.frame_tag;

  assign fifo_valid = return_valid && fifo_ready;
  assign fifo_data.tag = return_tag;
  assign fifo_data.parity_error = return_data[35:32] != byte_parity(return_data[31:0]);
  assign fifo_data.count = return_data[31:0];

endmodule
