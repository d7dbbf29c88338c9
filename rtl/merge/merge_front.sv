module merge_front
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic               clock,
  input  logic               reset,

  input  logic [ENTRIES-1:0] entry_valid,
  input  view_t              entry_view [ENTRIES],

  input  logic               seed,
  input  logic               seed_taken,
  input  logic [31:0]        seed_stamp,
  input  logic [3:0]         seed_module,
  input  logic               unset,

  output logic               front_valid,
  output logic [31:0]        front_stamp,
  output logic [3:0]         front_module,
  output logic               busy
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // a first-level node pushes in key order, so its newest push stands for all of them; a
  // scan folds one node per cycle into the front, so a key is in the front at most
  // ENTRIES + 3 cycles after it entered
  logic [31:0]           newest_stamp [ENTRIES];
  logic [3:0]            newest_module [ENTRIES];
  logic [ENTRIES-1:0]    dirty;
  logic [INDEX_BITS-1:0] scan;
  logic                  picked_valid;
  logic [31:0]           picked_stamp;
  logic [3:0]            picked_module;

  logic [ENTRIES-1:0] entered;
  view_t              entered_view [ENTRIES];

  always_ff @(posedge clock) begin
    entered <= entry_valid;
    entered_view <= entry_view;
    for (int i = 0; i < ENTRIES; i++)
      if (entered[i]) begin
        newest_stamp[i] <= entered_view[i].stamp;
        newest_module[i] <= entered_view[i].module_id;
      end
    dirty <= (dirty & ~(ENTRIES'(1) << scan)) | entered;
    scan <= scan + 1'b1;

    // the seed makes the front valid at once and gives its value later; the tree is empty
    // then, so no scanned entry competes
    if (seed)
      front_valid <= 1'b1;
    else if (unset)
      front_valid <= 1'b0;
    if (seed_taken) begin
      front_stamp <= seed_stamp;
      front_module <= seed_module;
    end else if (picked_valid && key_older(front_stamp, front_module, picked_stamp, picked_module)) begin
      front_stamp <= picked_stamp;
      front_module <= picked_module;
    end

    // the scanned entry is registered before the compare
    picked_valid <= dirty[scan];
    picked_stamp <= newest_stamp[scan];
    picked_module <= newest_module[scan];

    if (reset) begin
      front_valid <= 1'b0;
      entered <= '0;
      picked_valid <= 1'b0;
      dirty <= '0;
      scan <= '0;
    end
  end

  assign busy = dirty != '0 || entered != '0 || picked_valid;

endmodule
