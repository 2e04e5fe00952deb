// =============================================================================
// rfe_tb_channel.sv : read-channel sample generator for the testbench
// =============================================================================

package rfe_tb_channel_pkg;

  class rfe_tb_channel;

    // sampling
    real step;
    real offset [2];
    real wander;
    real wander_period;
    real transition;

    // symbol source
    real amplitude;
    real noise;
    bit  random_data;
    bit  random_samples;
    real field_a [$];
    real field_b [$];

    // sample positions in symbols
    real position_history [1024];

    // symbol history
    real    history_a [$];
    real    history_b [$];
    longint history_base;
    longint sample_index;
    bit     previous_bit;
    bit     older_bit;

    function new();
      step = 1.0;
      offset[0] = 0.0;
      offset[1] = 0.0;
      wander = 0.0;
      wander_period = 1000.0;
      transition = 1.0;
      amplitude = 0.0;
      noise = 0.0;
      random_data = 0;
      random_samples = 0;
      history_base = 0;
      sample_index = 0;
      previous_bit = 0;
      older_bit = 0;
      for (int i = 0; i < 1024; i++) position_history[i] = 0.0;
    endfunction

    // Field symbols are consumed before any random data.
    function void push_field(real value_a, real value_b);
      field_a.push_back(value_a);
      field_b.push_back(value_b);
    endfunction

    function int field_left();
      return field_a.size();
    endfunction

    // symbols drawn so far
    function longint drawn();
      return history_base + history_a.size();
    endfunction

    // next symbol
    local function void draw_symbol();
      real value_a;
      real value_b;
      bit  next_bit;
      if (field_a.size() > 0) begin
        value_a = field_a.pop_front();
        value_b = field_b.pop_front();
      end else if (random_data) begin
        next_bit = $urandom_range(1, 0);
        value_a = amplitude * (real'(next_bit) - real'(older_bit));
        value_b = value_a;
        older_bit = previous_bit;
        previous_bit = next_bit;
      end else begin
        value_a = 0.0;
        value_b = 0.0;
      end
      history_a.push_back(value_a);
      history_b.push_back(value_b);
    endfunction

    local function real symbol(int reader, longint index);
      if (index < history_base) return 0.0;
      while (index >= history_base + history_a.size()) draw_symbol();
      if (reader == 0) return history_a[index - history_base];
      return history_b[index - history_base];
    endfunction

    // flat-top pulse with a linear edge
    local function real value_at(int reader, real position);
      longint whole;
      real    fraction;
      if (position < 0.0) return 0.0;
      whole = longint'($floor(position));
      fraction = position - real'(whole);
      if (fraction <= 1.0 - transition) return symbol(reader, whole);
      fraction = (fraction - (1.0 - transition)) / transition;
      return (1.0 - fraction) * symbol(reader, whole) + fraction * symbol(reader, whole + 1);
    endfunction

    local function logic [6:0] quantize(real value);
      int level;
      if (noise > 0.0) value = value + noise * (real'($urandom_range(2000, 0)) / 1000.0 - 1.0);
      level = int'(value);
      if (level > 63) level = 63;
      if (level < -64) level = -64;
      return 7'(level);
    endfunction

    local function real position(int reader, longint index);
      real    lagged;
      longint whole;
      real    fraction;
      real    base;
      lagged = real'(index) - offset[reader];
      if (lagged < 0.0) return lagged;
      whole = longint'($floor(lagged));
      fraction = lagged - real'(whole);
      base = (1.0 - fraction) * position_history[whole % 1024] + fraction * position_history[(whole + 1) % 1024];
      return base + wander * $sin(6.283185307179586 * lagged / wander_period);
    endfunction

    // one ADC pair per reader
    function void next_pair(output logic [13:0] pair_a, output logic [13:0] pair_b);
      logic [6:0] sample [2][2];
      longint     oldest;
      for (int j = 0; j < 2; j++) begin
        position_history[sample_index % 1024] = sample_index == 0 ? 0.0 :
                                                position_history[(sample_index - 1) % 1024] + step;
        position_history[(sample_index + 1) % 1024] = position_history[sample_index % 1024] + step;
        for (int reader = 0; reader < 2; reader++) begin
          if (random_samples) sample[reader][j] = quantize(amplitude * (real'($urandom_range(2000, 0)) / 1000.0 - 1.0));
          else sample[reader][j] = quantize(value_at(reader, position(reader, sample_index)));
        end
        sample_index++;
      end
      pair_a = {sample[0][1], sample[0][0]};
      pair_b = {sample[1][1], sample[1][0]};

      // history trim
      oldest = longint'($floor(position(0, sample_index) < position(1, sample_index) ?
                               position(0, sample_index) : position(1, sample_index))) - 16;
      while (history_base < oldest && history_a.size() > 0) begin
        void'(history_a.pop_front());
        void'(history_b.pop_front());
        history_base++;
      end
    endfunction

  endclass

endpackage
