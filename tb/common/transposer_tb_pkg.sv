package transposer_tb_pkg;

  import transposer_model_pkg::*;

  // xorshift64*, so that stimulus is the same in every simulator and from any start state
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned n);
      return int'(next() % n);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function beat_t beat();
      beat_t b;
      for (int i = 0; i < 4; i++)
        b[64 * i +: 64] = next();
      return b;
    endfunction
  endclass

  // beats of one lane, in the order the memory system sends them
  class lane_source;
    beat_t data[$];
    logic [23:0] side[$];

    function void append_batch(int unsigned lengths[$], int unsigned passes, random_source rng);
      for (int p = 0; p < passes; p++)
        foreach (lengths[s])
          for (int op = 0; op < 2; op++)
            for (int token = 0; token < lengths[s]; token++) begin
              data.push_back(rng.beat());
              side.push_back(pack_side(s, token, p, op[0], token == lengths[s] - 1));
            end
    endfunction

    function int unsigned size();
      return data.size();
    endfunction

    function void pop();
      void'(data.pop_front());
      void'(side.pop_front());
    endfunction

    function void clear();
      data.delete();
      side.delete();
    endfunction
  endclass

  // operand buffer or mask consumer: holds what it received until it returns the credit
  class credit_sink;
    int unsigned fill;
    int unsigned peak;
    bit hold;
    int budget;
    bit extra;
    int unsigned returned;

    function new();
      reset();
    endfunction

    function void reset();
      fill = 0;
      peak = 0;
      hold = 0;
      budget = -1;
      extra = 0;
      returned = 0;
    endfunction

    // 0 when the beat overflows the buffer
    function bit receive();
      fill++;
      if (fill > peak)
        peak = fill;
      return fill <= CreditDepth;
    endfunction

    // one credit pulse per cycle at most
    function bit pulse();
      if (extra) begin
        extra = 0;
        return 1;
      end
      if (fill > 0 && !hold && budget != 0) begin
        fill--;
        returned++;
        if (budget > 0)
          budget--;
        return 1;
      end
      return 0;
    endfunction
  endclass

  function automatic string join_lengths(int unsigned lengths[$]);
    string s;
    s = "";
    foreach (lengths[i])
      s = {s, (i == 0) ? "" : " ", $sformatf("%0d", lengths[i])};
    return s;
  endfunction

endpackage
