`timescale 1ps/1ps
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // behavioural: the VCO follows the measured input period, CLKFB is not used, and the
  // feedback output is edge aligned with CLKI; phases are (CPHASE + FPHASE / 8) VCO periods
  // relative to that output
  realtime input_period;
  realtime last_input;
  realtime vco_period;
  realtime start_time;
  integer  input_edges;
  integer  feedback_divider;
  real     feedback_phase;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'b0;
    input_edges = 0;
    last_input = 0.0;
    input_period = 0.0;
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") begin
      feedback_divider = CLKOS_DIV;
      feedback_phase = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
    end else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") begin
      feedback_divider = CLKOS2_DIV;
      feedback_phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
    end else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") begin
      feedback_divider = CLKOS3_DIV;
      feedback_phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    end else begin
      feedback_divider = CLKOP_DIV;
      feedback_phase = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
    end
  end

  // lock after 16 input periods of the same length
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      LOCK <= 1'b0;
      input_edges = 0;
      last_input = 0.0;
    end else begin
      if (input_edges > 0) begin
        if (input_period != $realtime - last_input) begin
          input_period = $realtime - last_input;
          input_edges = 1;
          LOCK <= 1'b0;
        end
      end
      last_input = $realtime;
      input_edges = input_edges + 1;
      if (input_edges == 17) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_divider);
        start_time = $realtime;
        LOCK <= 1'b1;
      end
    end
  end

  task automatic run_output(input integer divider, input real phase, input integer which);
    realtime half;
    realtime next_edge;
    realtime origin;
    integer  edge_count;
    begin
      forever begin
        wait (LOCK === 1'b1);
        half = vco_period * divider / 2.0;
        origin = start_time + (phase - feedback_phase) * vco_period;
        while (origin < $realtime)
          origin = origin + 2.0 * half;
        edge_count = 0;
        while (LOCK === 1'b1) begin
          next_edge = origin + edge_count * half;
          if (next_edge > $realtime)
            #(next_edge - $realtime);
          if (LOCK !== 1'b1)
            break;
          case (which)
            0: CLKOP = (edge_count % 2) == 0;
            1: CLKOS = (edge_count % 2) == 0;
            2: CLKOS2 = (edge_count % 2) == 0;
            default: CLKOS3 = (edge_count % 2) == 0;
          endcase
          edge_count = edge_count + 1;
        end
        case (which)
          0: CLKOP = 1'b0;
          1: CLKOS = 1'b0;
          2: CLKOS2 = 1'b0;
          default: CLKOS3 = 1'b0;
        endcase
      end
    end
  endtask

  initial if (CLKOP_ENABLE == "ENABLED") run_output(CLKOP_DIV, CLKOP_CPHASE + CLKOP_FPHASE / 8.0, 0);
  initial if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, CLKOS_CPHASE + CLKOS_FPHASE / 8.0, 1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0, 3);

endmodule
