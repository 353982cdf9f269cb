// ----------------------------------------------------------------------------
// dpd_tb_radio.sv : transmit stimulus, strobes and lane checkers
// ----------------------------------------------------------------------------
module dpd_tb_radio
  import dpd_tb_pkg::*;
(
  input  logic        clk_lane,
  input  logic [31:0] tx_out0_iq,
  input  logic [31:0] tx_out1_iq,
  input  logic [31:0] tx_out2_iq,
  input  logic [31:0] tx_out3_iq,
  output logic [31:0] tx_in0_iq,
  output logic [31:0] tx_in1_iq,
  output logic [31:0] tx_in2_iq,
  output logic [31:0] tx_in3_iq,
  output logic        tx_in_frame,
  output logic        tx_in_sync
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================
  typedef enum int {
    SOURCE_ZERO,
    SOURCE_RANDOM,
    SOURCE_TONE,
    SOURCE_FULL_SCALE
  } source_t;

  source_t     source        [LANES];
  int          amplitude     [LANES];
  int          tone_step     [LANES];
  int          tone_phase    [LANES];
  logic [63:0] random_state  [LANES];
  int          cosine        [64];
  int          sine          [64];

  int          frame_period;
  longint      frame_origin;
  longint      frame_dense_from;
  longint      frame_dense_to;
  longint      frame_once [$];

  int          sync_period;
  longint      sync_origin;
  bit          sync_hold;
  longint      sync_once [$];
  longint      sync_sent [$];

  // full-scale inputs by edge: every step-th from full_from up to full_to,
  // and near-full-scale words between them where full_near is set
  longint      full_from     [LANES];
  longint      full_to       [LANES];
  int          full_step     [LANES];
  bit          full_near     [LANES];

  // single words placed by edge, ahead of every other source
  logic [31:0] placed_words  [LANES][longint];

  // ==========================================================================
  // Observation of the stream
  // ==========================================================================
  dpd_tb_lane  lane_check    [LANES];
  longint      edge_index;
  real         edge_time     [RING];
  bit          latency_armed;
  longint      first_input   [LANES];
  longint      first_output  [LANES];

  initial begin
    edge_index       = 0;
    frame_period     = 0;
    frame_origin     = 0;
    frame_dense_from = -1;
    frame_dense_to   = -1;
    sync_period      = 0;
    sync_origin      = 0;
    sync_hold        = 1;
    latency_armed    = 0;
    tx_in0_iq        = 0;
    tx_in1_iq        = 0;
    tx_in2_iq        = 0;
    tx_in3_iq        = 0;
    tx_in_frame      = 0;
    tx_in_sync       = 0;
    for (int k = 0; k < 64; k++) begin
      cosine[k] = int'($floor(32767.0 * $cos(6.283185307179586 * k / 64.0) + 0.5));
      sine[k]   = int'($floor(32767.0 * $sin(6.283185307179586 * k / 64.0) + 0.5));
    end
    for (int l = 0; l < LANES; l++) begin
      lane_check[l]        = new(l, 2);
      source[l]       = SOURCE_ZERO;
      amplitude[l]    = 12000;
      tone_step[l]    = 5;
      tone_phase[l]   = 0;
      random_state[l] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(l + 1) * 64'h2545_F491_4F6C_DD1D);
      first_input[l]  = -1;
      first_output[l] = -1;
      full_from[l]    = -1;
      full_to[l]      = -1;
      full_step[l]    = 1;
      full_near[l]    = 0;
    end
  end

  // ==========================================================================
  // Sample sources
  // ==========================================================================
  function automatic logic [63:0] next_random(int lane);
    logic [63:0] state;
    state = random_state[lane];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[lane] = state;
    return state;
  endfunction

  function automatic longint uniform(int lane, int limit);
    logic [63:0] bits;
    bits = next_random(lane);
    return longint'(bits[47:16] % (2 * limit)) - limit;
  endfunction

  function automatic logic [31:0] next_sample(int lane);
    logic [63:0] bits;
    longint      re;
    longint      im;
    case (source[lane])
      SOURCE_RANDOM: begin
        return pack(uniform(lane, amplitude[lane]), uniform(lane, amplitude[lane]));
      end
      SOURCE_TONE: begin
        tone_phase[lane] = (tone_phase[lane] + tone_step[lane]) & 63;
        re = (longint'(amplitude[lane]) * cosine[tone_phase[lane]]) >>> 15;
        im = (longint'(amplitude[lane]) * sine[tone_phase[lane]]) >>> 15;
        return pack(re, im);
      end
      SOURCE_FULL_SCALE: begin
        // corners, half the time
        bits = next_random(lane);
        if (bits[0]) begin
          re = bits[1] ? 32767 : -32768;
          im = bits[2] ? 32767 : -32768;
          if (bits[5:3] == 0)
            im = 0;
        end else begin
          re = bits[3] ? 30000 + (bits[31:20] % 2768) : -30000 - (bits[31:20] % 2769);
          im = bits[4] ? 30000 + (bits[51:40] % 2768) : -30000 - (bits[51:40] % 2769);
        end
        return pack(re, im);
      end
      default: begin
        return 0;
      end
    endcase
  endfunction

  // The full-scale part and its sign follow the index, so that every code is met
  function automatic logic [31:0] full_word(longint index);
    longint other;
    other = ((index * 7919) % 60001) - 30000;
    case (index % 5)
      0:       return pack(32767, other);
      1:       return pack(-32768, other);
      2:       return pack(other, 32767);
      3:       return pack(other, -32768);
      default: return pack(32767, -32768);
    endcase
  endfunction

  // one step inside full scale in both parts
  function automatic logic [31:0] near_word(longint index);
    case (index % 4)
      0:       return pack(32766, -32766);
      1:       return pack(-32766, 32766);
      2:       return pack(32766, 32766);
      default: return pack(-32766, -32766);
    endcase
  endfunction

  function automatic logic [31:0] placed_sample(int lane, longint index, logic [31:0] sample);
    logic [31:0] word;
    if (placed_words[lane].exists(index)) begin
      word = placed_words[lane][index];
      placed_words[lane].delete(index);
      return word;
    end
    if (full_from[lane] < 0 || index < full_from[lane] || index >= full_to[lane])
      return sample;
    if ((index - full_from[lane]) % full_step[lane] == 0)
      return full_word(index);
    if (full_near[lane])
      return near_word(index);
    return sample;
  endfunction

  function automatic void place_full(int lane, longint first, longint count, int step, bit near);
    full_from[lane] = first;
    full_to[lane]   = first + count;
    full_step[lane] = step;
    full_near[lane] = near;
  endfunction

  function automatic void place_word(int lane, longint index, logic [31:0] word);
    placed_words[lane][index] = word;
  endfunction

  function automatic bit frame_at(longint index);
    if (index >= frame_dense_from && index < frame_dense_to)
      return 1;
    foreach (frame_once[k])
      if (frame_once[k] == index)
        return 1;
    if (frame_period > 0 && index >= frame_origin && (index - frame_origin) % frame_period == 0)
      return 1;
    return 0;
  endfunction

  function automatic bit sync_at(longint index);
    foreach (sync_once[k])
      if (sync_once[k] == index)
        return 1;
    if (sync_hold)
      return 0;
    if (sync_period > 0 && index >= sync_origin && (index - sync_origin) % sync_period == 0)
      return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Edges: outputs are read and the next inputs driven mid-cycle
  // ==========================================================================
  always @(posedge clk_lane) begin
    edge_index = edge_index + 1;
    edge_time[edge_index & RING_MASK] = $realtime;
  end

  always @(negedge clk_lane) begin
    logic [31:0] outputs [LANES];
    logic [31:0] inputs  [LANES];
    bit          frame;
    bit          sync;

    outputs[0] = tx_out0_iq;
    outputs[1] = tx_out1_iq;
    outputs[2] = tx_out2_iq;
    outputs[3] = tx_out3_iq;
    for (int l = 0; l < LANES; l++) begin
      lane_check[l].add_output(edge_index, outputs[l]);
      if (latency_armed && first_output[l] < 0 && outputs[l] != 0)
        first_output[l] = edge_index;
    end

    frame = frame_at(edge_index + 1);
    sync  = sync_at(edge_index + 1);
    if (sync)
      sync_sent.push_back(edge_index + 1);
    for (int l = 0; l < LANES; l++) begin
      inputs[l] = placed_sample(l, edge_index + 1, next_sample(l));
      lane_check[l].add_input(edge_index + 1, inputs[l], frame);
      if (latency_armed && first_input[l] < 0 && inputs[l] != 0)
        first_input[l] = edge_index + 1;
    end
    tx_in0_iq   = inputs[0];
    tx_in1_iq   = inputs[1];
    tx_in2_iq   = inputs[2];
    tx_in3_iq   = inputs[3];
    tx_in_frame = frame;
    tx_in_sync  = sync;
  end

  // ==========================================================================
  // Queries from the runs
  // ==========================================================================
  function automatic real time_of(longint index);
    return edge_time[index & RING_MASK];
  endfunction

  function automatic void start_latency();
    latency_armed = 1;
    for (int l = 0; l < LANES; l++) begin
      first_input[l]  = -1;
      first_output[l] = -1;
    end
  endfunction

  function automatic longint latency(int lane);
    if (first_input[lane] < 0 || first_output[lane] < 0)
      return -1;
    return first_output[lane] + 1 - first_input[lane];
  endfunction

endmodule
