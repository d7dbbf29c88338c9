module merge_lag
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int LANES = MODULES
) (
  input  logic             clock,
  input  logic             reset,

  input  logic [LANES-1:0] rx_valid,
  input  logic [31:0]      rx_newest [LANES],
  input  logic [LANES-1:0] in_tree,
  input  logic [18:0]      lag_limit,

  output logic [LANES-1:0] late,
  output logic [LANES-1:0] cut_request
);

  function automatic logic older(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return difference[23];
  endfunction

  // rx_newest moves slowly and is refreshed only every 16 link cycles, so one lane per
  // cycle is enough: each scan finds the newest time of the lanes in the tree, live or
  // rejoining, and tests every lane against the newest of the scan before, in coarse
  // ticks
  logic [LANES-1:0] scan;
  logic [LANES-1:0] sample_lane;
  logic             sample_valid;
  logic             sample_fresh;
  logic [23:0]      sample;
  logic             running_valid;
  logic [23:0]      running_newest;
  logic             bound_valid;
  logic [23:0]      bound;
  logic [LANES-1:0] in_tree_before;
  logic             trailing;
  logic             scanned_valid;
  logic             scanned_fresh;
  logic [23:0]      scanned;

  // the lane's time and valid bit are held a cycle ahead, for the next lane of the scan
  // only, so that the selection is an OR of registers
  logic [LANES-1:0] scan_next;
  logic [LANES-1:0] valid_held;
  logic [23:0]      newest_held [LANES];

  assign scan_next = reset ? LANES'(1) : {scan[LANES-2:0], scan[LANES-1]};

  always_ff @(posedge clock)
    for (int l = 0; l < LANES; l++) begin
      valid_held[l] <= scan_next[l] && rx_valid[l];
      newest_held[l] <= scan_next[l] ? rx_newest[l][31:8] : 24'd0;
    end

  always_comb begin
    scanned_valid = valid_held != '0;
    scanned_fresh = 1'b0;
    scanned = '0;
    for (int l = 0; l < LANES; l++) begin
      scanned_fresh = scanned_fresh | (scan[l] & in_tree[l] & in_tree_before[l]);
      scanned = scanned | newest_held[l];
    end
  end

  // A lane is fresh when it has been in the tree since its sample of the scan before, so
  // its rx_newest was taken at least one scan after it joined; a lane that has just
  // joined may still show the time it had before its loss.
  always_ff @(posedge clock) begin
    scan <= scan_next;
    sample_valid <= scanned_valid;
    sample_fresh <= scanned_fresh;
    sample <= scanned;
    sample_lane <= scan;
    in_tree_before <= in_tree & (in_tree_before | scan);

    if (sample_valid && sample_fresh && (!running_valid || older(running_newest, sample))) begin
      running_valid <= 1'b1;
      running_newest <= sample;
    end
    if (sample_lane[LANES-1]) begin
      bound_valid <= running_valid || (sample_valid && sample_fresh);
      bound <= (running_valid && !(sample_valid && sample_fresh && older(running_newest, sample))
                ? running_newest : sample) - 24'(lag_limit[18:8]);
      running_valid <= 1'b0;
    end

    // a lane that leaves is no longer asked to
    late <= (late & ~sample_lane) | ({LANES{trailing}} & sample_lane);
    cut_request <= ((cut_request & ~sample_lane) | ({LANES{trailing && sample_fresh}} & sample_lane)) & in_tree;

    if (reset) begin
      sample_lane <= '0;
      sample_valid <= 1'b0;
      running_valid <= 1'b0;
      bound_valid <= 1'b0;
      in_tree_before <= '0;
      late <= '0;
      cut_request <= '0;
    end
  end

  assign trailing = bound_valid && sample_valid && older(sample, bound);

endmodule
