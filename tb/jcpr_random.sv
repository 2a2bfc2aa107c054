// Testbench random numbers

`timescale 1ns/1ps

package jcpr_random_pkg;

  // Scramble a word, splitmix64's finalizer
  function automatic longint unsigned scramble(input longint unsigned value);
    longint unsigned word;
    word = value;
    word = (word ^ (word >> 30)) * 64'hBF58476D1CE4E5B9;
    word = (word ^ (word >> 27)) * 64'h94D049BB133111EB;
    return word ^ (word >> 31);
  endfunction

  // The simulators' own generators draw different sequences, and seed each process
  // differently. Every process that draws therefore keeps one of these, seeded from the
  // run's seed and a stream number of its own. A statement must draw at most once,
  // because the order in which the operands of an expression are evaluated is not fixed.
  class jcpr_random;
    local longint unsigned state;

    function new(input int seed = 1, input int stream = 0);
      reseed(seed, stream);
    endfunction

    function void reseed(input int seed, input int stream);
      state = scramble(scramble(64'(unsigned'(seed))) ^ 64'(unsigned'(stream)));
    endfunction

    // Draw 64 bits (splitmix64)
    function longint unsigned draw64();
      state += 64'h9E3779B97F4A7C15;
      return scramble(state);
    endfunction

    // Draw 32 bits, in place of $urandom
    function int unsigned draw();
      longint unsigned word;
      word = draw64();
      return 32'(word >> 32);
    endfunction

    // Draw from low to high, both included, in place of $urandom_range(high, low)
    function int unsigned range(input int unsigned high, input int unsigned low = 0);
      longint unsigned word, bottom, span;
      bottom = (high < low) ? 64'(high) : 64'(low);
      span = (high < low) ? 64'(low) - 64'(high) + 1 : 64'(high) - 64'(low) + 1;
      word = draw64();
      return 32'(bottom + (word >> 32) % span);
    endfunction

    // Draw a real in (0, 1)
    function real uniform();
      longint unsigned word;
      word = draw64();
      return (real'(word >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    // Draw a standard normal value (Box-Muller)
    function real gaussian();
      real radius, angle;
      radius = $sqrt(-2.0 * $ln(uniform()));
      angle = 6.283185307179586 * uniform();
      return radius * $cos(angle);
    endfunction
  endclass

endpackage
