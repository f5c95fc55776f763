// Behavioural model of the ECP5 EHXPLLL for simulation.
`timescale 1ns / 1ps
// Lint waivers: behavioural timing model with real delays, not RTL
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter PLL_LOCK_MODE    = 0,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter LOCK_EDGES       = 32               // reference edges from a stable input to LOCK
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP  = 1'b0,
  output logic CLKOS  = 1'b0,
  output logic CLKOS2 = 1'b0,
  output logic CLKOS3 = 1'b0,
  output logic LOCK   = 1'b0,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // FEEDBACK DIVIDER
  localparam int FEEDBACK_OUTPUT_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                                       (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                       (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

  // Phase in VCO periods after the output's zero-phase setting of DIV - 1
  function automatic real phase_periods(input int divider, input int coarse, input int fine);
    real result;
    result = (coarse - (divider - 1)) + fine / 8.0;
    if (result < 0.0) result = result + divider;
    return result;
  endfunction

  // REFERENCE MEASUREMENT
  real last_edge        = 0.0;
  real reference_period = 0.0;
  real vco_period       = 0.0;
  int  stable_edges     = 0;
  bit  running          = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      running      = 1'b0;
      LOCK         = 1'b0;
    end else begin
      if (reference_period > 0.0 && ($realtime - last_edge) > 0.99 * reference_period
          && ($realtime - last_edge) < 1.01 * reference_period)
        stable_edges++;
      else
        stable_edges = 0;
      reference_period = $realtime - last_edge;
      last_edge        = $realtime;
      if (stable_edges == 4 && !running) begin
        vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_OUTPUT_DIV);
        running    = 1'b1;
      end
      if (stable_edges >= LOCK_EDGES) LOCK = 1'b1;
    end
  end

  // A reference that stops for four periods unlocks the model.
  always begin
    #(reference_period > 0.0 ? reference_period : 100.0);
    if (running && ($realtime - last_edge) > 4.0 * reference_period) begin
      running      = 1'b0;
      LOCK         = 1'b0;
      stable_edges = 0;
    end
  end

  // OUTPUTS
  always @(posedge running) begin
    if (CLKOP_ENABLE == "ENABLED") begin
      #(phase_periods(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE) * vco_period);
      while (running) begin
        CLKOP = 1'b1;
        #(CLKOP_DIV * vco_period / 2.0);
        CLKOP = 1'b0;
        #(CLKOP_DIV * vco_period / 2.0);
      end
    end
  end

  always @(posedge running) begin
    if (CLKOS_ENABLE == "ENABLED") begin
      #(phase_periods(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) * vco_period);
      while (running) begin
        CLKOS = 1'b1;
        #(CLKOS_DIV * vco_period / 2.0);
        CLKOS = 1'b0;
        #(CLKOS_DIV * vco_period / 2.0);
      end
    end
  end

  always @(posedge running) begin
    if (CLKOS2_ENABLE == "ENABLED") begin
      #(phase_periods(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) * vco_period);
      while (running) begin
        CLKOS2 = 1'b1;
        #(CLKOS2_DIV * vco_period / 2.0);
        CLKOS2 = 1'b0;
        #(CLKOS2_DIV * vco_period / 2.0);
      end
    end
  end

  always @(posedge running) begin
    if (CLKOS3_ENABLE == "ENABLED") begin
      #(phase_periods(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) * vco_period);
      while (running) begin
        CLKOS3 = 1'b1;
        #(CLKOS3_DIV * vco_period / 2.0);
        CLKOS3 = 1'b0;
        #(CLKOS3_DIV * vco_period / 2.0);
      end
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
