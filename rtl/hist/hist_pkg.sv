package hist_pkg;

  // slot schedule of one port: phases 0 to 3 are the read slots of banks 0 to 3,
  // phase 4 a spare, phases 5 to 8 the write slots and phase 9 a spare. The spares keep
  // the data bus idle for a cycle wherever its direction turns.
  localparam int ROUND = 10;
  localparam int WRITE_PHASE = 5;
  localparam int SPARE_FIRST = 4;
  localparam int SPARE_SECOND = 9;

  // cycles from a bank's decision to the read data back at the bank: bank access
  // register, port access register, output register, two device stages, input
  // register, retiming register, two delay registers, receive register. The device
  // stages start one edge after the output register, which holds only with the SRAM
  // clock pins 2.5 ns ahead of the sram clock; with no lead the device takes the
  // address at once. The delay registers bring the data back in the bank's next read
  // slot.
  localparam int READ_LATENCY = ROUND;
  localparam int RETURN_DELAY = 2;

  // copies of the core reset, each loaded from the domain reset beside its own loads
  localparam int RESET_QUEUE = 0;
  localparam int RESET_PORT = 8;
  localparam int RESET_FLAG = 10;
  localparam int RESET_CONTROL = 11;
  localparam int RESET_COPIES = 12;

  // cycles a written entry stays in the table, for the read that was issued one
  // round before its write and still returns the old count
  localparam int HOLD = READ_LATENCY - WRITE_PHASE;

  // cycles from a write decision to the edge on which the device takes its data
  localparam int WRITE_LANDING = 6;

  // half state, Gray coded so that it crosses to the core as two levels
  typedef enum logic [1:0] {
    HALF_IDLE     = 2'b00,
    HALF_DRAIN    = 2'b01,
    HALF_READY    = 2'b11,
    HALF_CLEARING = 2'b10
  } half_state_e;

  // bank access for the bank's own slot
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        readout;
    logic [18:0] address;
    logic [35:0] data;
  } access_t;

  // command from the core controller to one port
  typedef struct packed {
    logic        clear;
    logic        half;
    logic [3:0]  tag;
    logic [18:0] first;
    logic [8:0]  count;
    logic [18:0] frame_tag;
  } port_command_t;

  // readout word from one port to the core
  typedef struct packed {
    logic [3:0]  tag;
    logic        parity_error;
    logic [31:0] count;
  } readout_data_t;

  function automatic logic [3:0] byte_parity(input logic [31:0] count);
    return {^count[31:24], ^count[23:16], ^count[15:8], ^count[7:0]};
  endfunction

  function automatic logic [35:0] sram_word(input logic [31:0] count);
    return {byte_parity(count), count};
  endfunction

endpackage
