// Stimulus for the Gorizia-TBC testbench
package tbc_stimulus;

  typedef enum int {
    SIGNAL_RANDOM,    // uniform bytes
    SIGNAL_LEVELS,    // per channel and input: log-spaced noise levels over the scale range
    SIGNAL_SINE,      // even channels complex sine, odd channels Gaussian noise
    SIGNAL_BLOCKS,    // full scale, -40 dBFS or zero by channel and input
    SIGNAL_ZERO,
    SIGNAL_FIXED      // a value that the testbench sets by channel and spectrum
  } signal_t;

  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned h;
    h = a ^ (b * 32'h9e37_79b9);
    h = h ^ (h >> 16);
    h = h * 32'h85eb_ca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2_ae35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int unsigned hash(int unsigned seed, int stream, longint spectrum, int channel,
                                       int input_index, int part);
    int unsigned h;
    h = mix(seed, 32'(stream));
    h = mix(h, 32'(spectrum));
    h = mix(h, 32'(spectrum >> 32));
    h = mix(h, 32'(channel));
    h = mix(h, 32'(input_index * 4 + part));
    return h;
  endfunction

  function automatic real uniform(int unsigned h);
    return (real'(h >> 8) + 0.5) / 16777216.0;
  endfunction

  function automatic int clip8(real x);
    int v;
    v = $rtoi((x >= 0.0) ? x + 0.5 : x - 0.5);
    if (v > 127) v = 127;
    if (v < -128) v = -128;
    return v;
  endfunction

  function automatic real gaussian(int unsigned h1, int unsigned h2);
    return $sqrt(-2.0 * $ln(uniform(h1))) * $cos(6.283185307179586 * uniform(h2));
  endfunction

  // One component (I when part is 0, Q when 1) of one input
  function automatic int sample(signal_t kind, int unsigned seed, int stream, longint spectrum,
                                int channel, int input_index, int part);
    int unsigned h;
    real level;
    real phase;
    int code;
    h = hash(seed, stream, spectrum, channel, input_index, part);
    case (kind)
      SIGNAL_RANDOM: return int'($signed(h[7:0]));
      SIGNAL_LEVELS: begin
        // 0.1 to 90 RMS, so that every scale index is picked somewhere
        level = 0.1 * (2.0 ** ((real'((channel * 7 + input_index * 3 + stream * 5) % 40)) / 4.0));
        return clip8(level * gaussian(h, hash(seed ^ 32'h5a5a, stream, spectrum, channel,
                                                input_index, part)));
      end
      SIGNAL_SINE: begin
        if (channel % 2 == 1)
          return clip8(20.0 * gaussian(h, hash(seed ^ 32'h1234, stream, spectrum, channel,
                                               input_index, part)));
        phase = 6.283185307179586 * (real'(spectrum % 32) / 32.0 +
                                     real'((channel * 13 + input_index * 5 + stream) % 32) / 32.0);
        level = 8.0 + real'((channel * 3 + input_index) % 16) * 7.0;
        return clip8(level * ((part == 0) ? $cos(phase) : $sin(phase)));
      end
      SIGNAL_BLOCKS: begin
        code = (channel + input_index + stream) % 3;
        if (code == 2) return 0;
        if (code == 0) return h[0] ? 127 : -127;
        return h[0] ? 1 : -1;
      end
      default: return 0;
    endcase
  endfunction

  function automatic bit [63:0] beat_data(signal_t kind, int unsigned seed, int stream,
                                          longint spectrum, int channel);
    bit [63:0] data;
    for (int k = 0; k < 4; k++) begin
      data[16 * k +: 8] = 8'(sample(kind, seed, stream, spectrum, channel, k, 0));
      data[16 * k + 8 +: 8] = 8'(sample(kind, seed, stream, spectrum, channel, k, 1));
    end
    return data;
  endfunction

endpackage
