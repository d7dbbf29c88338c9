module sweep_readout_arbiter
  import eth_pkg::*;
(
  input  logic             clock,
  input  logic             reset,

  // Ethernet readout
  input  logic             eth_request_valid,
  output logic             eth_request_ready,
  input  readout_request_t eth_request,
  output logic             eth_data_valid,
  input  logic             eth_data_ready,

  // sweep analysis
  input  logic             sweep_request_valid,
  output logic             sweep_request_ready,
  input  readout_request_t sweep_request,
  output logic             sweep_data_valid,
  input  logic             sweep_data_ready,
  output logic             sweep_done,

  // histogram unit
  output logic             request_valid,
  input  logic             request_ready,
  output readout_request_t request,
  input  logic             data_valid,
  output logic             data_ready
);

  logic busy;
  logic free;
  logic owner;
  logic last;
  logic pick;

  // a request at a time. The histogram unit is idle again once it takes requests and its
  // last word has gone
  assign free = !busy && !reset;
  assign pick = (eth_request_valid && sweep_request_valid) ? !last : sweep_request_valid;
  assign request_valid = free && (pick ? sweep_request_valid : eth_request_valid);
  assign request = pick ? sweep_request : eth_request;
  assign eth_request_ready = free && !pick && request_ready;
  assign sweep_request_ready = free && pick && request_ready;

  assign eth_data_valid = busy && !owner && data_valid;
  assign sweep_data_valid = busy && owner && data_valid;
  assign data_ready = !reset && (!busy || (owner ? sweep_data_ready : eth_data_ready));

  always_ff @(posedge clock) begin
    sweep_done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
      last <= 1'b0;
      owner <= 1'b0;
    end else if (!busy) begin
      if (request_valid && request_ready) begin
        busy <= 1'b1;
        owner <= pick;
        last <= pick;
      end
    end else if (request_ready && !data_valid) begin
      busy <= 1'b0;
      sweep_done <= owner;
    end
  end

endmodule
