// Random numbers and PAM4 channel records for the testbench
package greipaldin_eq_stimulus;
  import greipaldin_eq_model::*;

  // xorshift32, so that every simulator draws the same stimulus for a seed
  class random_source;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int count);
      return int'(next() % count);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Random PAM4 symbols through a short ISI channel with noise, quantized to
  // 8-bit samples. Cursors are in 1/256 of the main cursor, and one symbol
  // unit at the main cursor is unit_size samples.
  class pam4_channel;
    random_source random;
    int cursor [3];
    int unit_size;
    int noise;
    int last [2];
    int symbols [RECORD_LENGTH];

    function new(random_source source);
      random = source;
      cursor = '{256, 0, 0};
      unit_size = 32;
      noise = 0;
      last = '{0, 0};
    endfunction

    function void set(int post1, int post2, int size, int noise_amplitude);
      cursor = '{256, post1, post2};
      unit_size = size;
      noise = noise_amplitude;
    endfunction

    function int draw_noise();
      int sum;
      if (noise == 0) return 0;
      sum = 0;
      repeat (4) sum += random.between(-noise, noise);
      return sum / 2;
    endfunction

    // symbols[k] is the transmitted level, 0 for the lowest
    function void make_record(output byte samples []);
      int amplitude [3];
      int value;
      samples = new[RECORD_LENGTH];
      for (int k = 0; k < RECORD_LENGTH; k++) begin
        symbols[k] = random.below(4);
        amplitude[0] = 2 * symbols[k] - 3;
        amplitude[1] = last[0];
        amplitude[2] = last[1];
        value = 0;
        for (int t = 0; t < 3; t++) value += amplitude[t] * cursor[t] * unit_size;
        value = (value + 128) >>> 8;
        value += draw_noise();
        samples[k] = byte'(saturate(value, 8));
        last[1] = last[0];
        last[0] = amplitude[0];
      end
    endfunction
  endclass

  // One record as the acquisition memory controller sends it
  class sample_record;
    int index;
    byte samples [];

    function new(int number, byte values []);
      index = number;
      samples = values;
    endfunction

    function bit [127:0] beat(int number);
      bit [127:0] data;
      for (int j = 0; j < SYMBOLS; j++) data[8 * j +: 8] = samples[SYMBOLS * number + j];
      return data;
    endfunction
  endclass

  // A readout packet that the bench waits for. After a host reset it may be
  // dropped, and after a core reset it may be dropped or cut short by filler.
  // A drop of a packet that was waiting when core and host resets overlapped
  // counts nowhere, because that overlap clears DROPPED_COUNT. A packet that
  // may come with either of two contents keeps the second in alternative.
  class expected_packet;
    int kind;
    string name;
    bit [255:0] beats [];
    bit [255:0] alternative [];
    bit host_droppable;
    bit core_cuttable;
    bit count_cleared;

    function new(int packet_kind, string packet_name, int length);
      kind = packet_kind;
      name = packet_name;
      beats = new[length];
      host_droppable = 0;
      core_cuttable = 0;
      count_cleared = 0;
    endfunction
  endclass

endpackage
