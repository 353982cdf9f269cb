// ----------------------------------------------------------------------------
// dpd_tb_amp.sv : power amplifier, feedback switch and observation converter
// ----------------------------------------------------------------------------
module dpd_tb_amp
  import dpd_tb_pkg::*;
(
  input  logic        clk_lane,
  input  logic        rst_n,
  input  logic        tx_in_sync,
  input  logic [31:0] tx_in0_iq,
  input  logic [31:0] tx_in1_iq,
  input  logic [31:0] tx_in2_iq,
  input  logic [31:0] tx_in3_iq,
  input  logic [31:0] tx_out0_iq,
  input  logic [31:0] tx_out1_iq,
  input  logic [31:0] tx_out2_iq,
  input  logic [31:0] tx_out3_iq,
  input  logic [1:0]  fbsw_sel,
  output logic [31:0] obs_iq
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================
  typedef enum int {
    PA_LINEAR,
    PA_COMPRESSING,
    PA_SILENT
  } pa_t;

  pa_t         pa_kind;
  logic [3:0]  silent_lanes;
  int          loop_delay;
  bit          judge_switch;

  // compression 1 - 0.12|y|, phase 0.25|y| rad, memory 0.05 y[n-2]
  localparam longint COMPRESSION   = 3932;
  localparam longint PHASE_SLOPE   = 8192;
  localparam longint MEMORY_GAIN   = 1638;

  // ==========================================================================
  // State
  // ==========================================================================
  longint      edge_index;
  bit          synced;
  longint      sync_edge;
  logic [31:0] lane_input  [LANES][RING];
  logic [31:0] lane_output [LANES][RING];
  logic [31:0] amp_output  [LANES][RING];
  logic [31:0] observed    [RING];
  longint      full_total  [LANES][RING];
  logic [1:0]  previous_select;
  int          switch_errors;
  int          switch_moves;

  // error of the amplifier output against the ideal linear output
  bit          measuring;
  real         error_energy     [LANES];
  real         reference_energy [LANES];
  real         output_energy    [LANES];
  longint      measured         [LANES];

  initial begin
    pa_kind         = PA_LINEAR;
    silent_lanes    = 4'b0000;
    loop_delay      = 14;
    judge_switch    = 0;
    edge_index      = 0;
    synced          = 0;
    sync_edge       = -1;
    previous_select = 0;
    switch_errors   = 0;
    switch_moves    = 0;
    measuring       = 0;
    obs_iq          = 0;
    for (int l = 0; l < LANES; l++) begin
      error_energy[l]     = 0.0;
      reference_energy[l] = 0.0;
      output_energy[l]    = 0.0;
      measured[l]         = 0;
    end
  end

  // ==========================================================================
  // Amplifier
  // ==========================================================================
  function automatic logic [31:0] amplify(int lane, logic [31:0] now, logic [31:0] earlier);
    longint magnitude;
    longint gain;
    longint angle;
    longint factor_re;
    longint factor_im;
    longint re;
    longint im;
    if (silent_lanes[lane])
      return 0;
    case (pa_kind)
      PA_LINEAR: begin
        return now;
      end
      PA_SILENT: begin
        return 0;
      end
      default: begin
        magnitude = envelope(now);
        gain      = 32768 - ((magnitude * COMPRESSION) >>> 15);
        angle     = (magnitude * PHASE_SLOPE) >>> 15;
        factor_re = (gain * (32768 - ((angle * angle) >>> 16))) >>> 15;
        factor_im = (gain * angle) >>> 15;
        re = (part_re(now) * factor_re - part_im(now) * factor_im) >>> 15;
        im = (part_re(now) * factor_im + part_im(now) * factor_re) >>> 15;
        re += (part_re(earlier) * MEMORY_GAIN) >>> 15;
        im += (part_im(earlier) * MEMORY_GAIN) >>> 15;
        return pack(sat16(re), sat16(im));
      end
    endcase
  endfunction

  // ==========================================================================
  // Edges
  // ==========================================================================
  always @(posedge clk_lane) begin
    edge_index = edge_index + 1;
    observed[edge_index & RING_MASK]       = obs_iq;
    lane_input[0][edge_index & RING_MASK]  = tx_in0_iq;
    lane_input[1][edge_index & RING_MASK]  = tx_in1_iq;
    lane_input[2][edge_index & RING_MASK]  = tx_in2_iq;
    lane_input[3][edge_index & RING_MASK]  = tx_in3_iq;
    if (!rst_n) begin
      synced    = 0;
      sync_edge = -1;
    end else if (!synced && tx_in_sync) begin
      synced    = 1;
      sync_edge = edge_index;
    end
  end

  always @(negedge clk_lane) begin
    logic [31:0] outputs [LANES];
    longint      now;
    longint      next;
    logic [31:0] ideal;
    logic [31:0] value;
    longint      dr;
    longint      di;

    now        = edge_index;
    outputs[0] = tx_out0_iq;
    outputs[1] = tx_out1_iq;
    outputs[2] = tx_out2_iq;
    outputs[3] = tx_out3_iq;
    for (int l = 0; l < LANES; l++) begin
      lane_output[l][now & RING_MASK] = outputs[l];
      full_total[l][now & RING_MASK]  = full_total[l][(now - 1) & RING_MASK] + longint'(is_full(outputs[l]));
      amp_output[l][now & RING_MASK]  = amplify(l, outputs[l], lane_output[l][(now - 2) & RING_MASK]);
      if (measuring) begin
        ideal = lane_input[l][(now + 1 - LATENCY) & RING_MASK];
        value = amp_output[l][now & RING_MASK];
        dr    = part_re(value) - part_re(ideal);
        di    = part_im(value) - part_im(ideal);
        error_energy[l]     += real'(dr * dr + di * di);
        reference_energy[l] += real'(part_re(ideal) * part_re(ideal) + part_im(ideal) * part_im(ideal));
        output_energy[l]    += real'(part_re(value) * part_re(value) + part_im(value) * part_im(value));
        measured[l]++;
      end
    end

    // the switch may move only right after a clk_div2 edge
    if (fbsw_sel !== previous_select) begin
      switch_moves++;
      if (judge_switch && !is_div2_edge(now)) begin
        switch_errors++;
        fail($sformatf("fbsw_sel moved %0d -> %0d at clk_lane edge %0d, not a clk_div2 edge (sync at %0d)",
                       previous_select, fbsw_sel, now, sync_edge));
      end
    end
    previous_select = fbsw_sel;

    // Hold each observation only in the clk_lane cycle around the clk_div2 edge that
    // should register it, so a register on the other phase reads the inverted word.
    next = now + 1;
    if (!synced)
      obs_iq = 0;
    else if (is_div2_edge(next))
      obs_iq = amp_output[fbsw_sel][(next - loop_delay) & RING_MASK];
    else
      obs_iq = ~amp_output[fbsw_sel][(next - 1 - loop_delay) & RING_MASK];
  end

  // ==========================================================================
  // Queries from the runs
  // ==========================================================================
  function automatic bit is_div2_edge(longint index);
    return synced && index >= sync_edge + 4 && ((index - sync_edge) % 2) == 0;
  endfunction

  function automatic logic [31:0] output_at(int lane, longint index);
    return lane_output[lane][index & RING_MASK];
  endfunction

  function automatic bit is_full(logic [31:0] word);
    return word[31:16] == 16'h7FFF || word[31:16] == 16'h8001 || word[15:0] == 16'h7FFF || word[15:0] == 16'h8001;
  endfunction

  // full-scale outputs y(t) of a lane for first <= t <= last
  function automatic longint full_between(int lane, longint first, longint last);
    if (last < first)
      return 0;
    return full_total[lane][last & RING_MASK] - full_total[lane][(first - 1) & RING_MASK];
  endfunction

  function automatic logic [31:0] observed_at(longint index);
    return observed[index & RING_MASK];
  endfunction

  function automatic void start_measure();
    measuring = 1;
    for (int l = 0; l < LANES; l++) begin
      error_energy[l]     = 0.0;
      reference_energy[l] = 0.0;
      output_energy[l]    = 0.0;
      measured[l]         = 0;
    end
  endfunction

  function automatic real stop_measure(int lane);
    measuring = 0;
    if (reference_energy[lane] <= 0.0 || error_energy[lane] <= 0.0)
      return -200.0;
    return 10.0 * $log10(error_energy[lane] / reference_energy[lane]);
  endfunction

endmodule
