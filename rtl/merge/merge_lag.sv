module merge_lag
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int LANES = MODULES
) (
  input  logic             clock,
  input  logic             reset,

  input  logic [LANES-1:0] rx_valid,
  input  logic [31:0]      rx_newest [LANES],
  input  logic [LANES-1:0] live,
  input  logic [18:0]      lag_limit,

  output logic [LANES-1:0] late
);

  localparam int INDEX_BITS = $clog2(LANES);

  function automatic logic older(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return difference[23];
  endfunction

  // rx_newest moves slowly and is refreshed only every 16 link cycles, so one lane per
  // cycle is enough: each scan finds the newest time of the live lanes and tests every
  // lane against the newest of the scan before, in coarse ticks
  logic [INDEX_BITS-1:0] scan;
  logic                  sample_valid;
  logic                  sample_live;
  logic [23:0]           sample;
  logic [INDEX_BITS-1:0] sample_lane;
  logic                  running_valid;
  logic [23:0]           running_newest;
  logic                  bound_valid;
  logic [23:0]           bound;

  always_ff @(posedge clock) begin
    scan <= scan + 1'b1;
    sample_valid <= rx_valid[scan];
    sample_live <= live[scan];
    sample <= rx_newest[scan][31:8];
    sample_lane <= scan;

    if (sample_valid && sample_live && (!running_valid || older(running_newest, sample))) begin
      running_valid <= 1'b1;
      running_newest <= sample;
    end
    if (sample_lane == INDEX_BITS'(LANES - 1)) begin
      bound_valid <= running_valid || (sample_valid && sample_live);
      bound <= (running_valid && !(sample_valid && sample_live && older(running_newest, sample))
                ? running_newest : sample) - 24'(lag_limit[18:8]);
      running_valid <= 1'b0;
    end

    late[sample_lane] <= bound_valid && sample_valid && older(sample, bound);

    if (reset) begin
      scan <= '0;
      sample_valid <= 1'b0;
      running_valid <= 1'b0;
      bound_valid <= 1'b0;
      late <= '0;
    end
  end

endmodule
