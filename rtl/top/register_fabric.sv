module register_fabric #(
  parameter int TARGETS = 10
) (
  input  logic                clock,
  input  logic                reset,

  input  logic                master_valid,
  input  logic                master_write,
  input  logic [19:0]         master_address,
  input  logic [31:0]         master_wdata,
  output logic                master_ready,
  output logic [31:0]         master_rdata,

  input  logic [TARGETS-1:0]  target_select,
  output logic [TARGETS-1:0]  target_valid,
  output logic                target_write,
  output logic [19:0]         target_address,
  output logic [31:0]         target_wdata,
  input  logic [TARGETS-1:0]  target_ready,
  input  logic [31:0]         target_rdata [TARGETS]
);

  logic unmapped_ready;

  // the request is held by the master, so it goes straight through
  assign target_valid = master_valid ? target_select : '0;
  assign target_write = master_write;
  assign target_address = master_address;
  assign target_wdata = master_wdata;

  // an address that no unit claims reads zero, so the master never waits for ever
  always_ff @(posedge clock)
    unmapped_ready <= !reset && master_valid && target_select == '0 && !unmapped_ready;

  always_comb begin
    master_ready = unmapped_ready || |target_ready;
    master_rdata = '0;
    for (int target = 0; target < TARGETS; target++)
      if (target_ready[target])
        master_rdata = master_rdata | target_rdata[target];
  end

endmodule
