// ============================================================================
// scan_check_pkg.sv  Chain map and expected data of the shift benches
// ============================================================================

package scan_check_pkg;

  localparam int CHAINS    = 6;
  localparam int MAX_FLOPS = 16384;

  typedef enum int {
    SOURCE_NONE,
    SOURCE_PIN,
    SOURCE_FLOP
  } source_kind_t;

  typedef struct {
    source_kind_t kind;
    string        pin;
    int           index;
    int           chain;
    int           position;
  } source_t;

  typedef struct {
    int      chain;
    int      position;
    source_t data;
    source_t enable;
  } capture_t;

  // A selected output shows the flip-flop only while the select flip-flop
  // holds select_value.
  typedef struct {
    int    chain;
    int    position;
    string pin;
    int    index;
    bit    selected;
    int    select_chain;
    int    select_position;
    bit    select_value;
  } observe_t;

  typedef string words_t[$];

  // ==========================================================================
  // Chain map, as chain_map.tcl writes it
  // ==========================================================================
  // Lines are split into words and every number is checked before it is
  // converted, because Verilator's $sscanf takes a word such as "x" or "-"
  // for a number.
  class chain_map;
    int       flops   [CHAINS];
    int       latches [CHAINS];
    capture_t captures[$];
    observe_t observes[$];
    int       longest;

    // Returns an empty string, or the reason why the map is unusable.
    function string read(string file_name);
      int       channel;
      string    line;
      words_t   words;
      int       line_number;
      int       chain;
      int       position;
      capture_t capture;
      observe_t observe;
      bit       seen [CHAINS];

      channel = $fopen(file_name, "r");
      if (channel == 0) begin
        return $sformatf("cannot read %s", file_name);
      end
      longest     = 0;
      line_number = 0;
      while ($fgets(line, channel) > 0) begin
        line_number++;
        words = split(line);
        if (words.size() == 0) begin
          continue;
        end

        if (words[0] == "chain") begin
          if (words.size() != 4 || !numbers(words, 1, 3)) begin
            return $sformatf("%s:%0d: bad chain line", file_name, line_number);
          end
          chain    = words[1].atoi();
          position = words[2].atoi();
          if (chain >= CHAINS || position == 0 || position > MAX_FLOPS) begin
            return $sformatf("%s:%0d: bad chain line", file_name, line_number);
          end
          flops[chain]   = position;
          latches[chain] = words[3].atoi();
          seen[chain]    = 1'b1;
          if (position > longest) begin
            longest = position;
          end

        end else if (words[0] == "capture") begin
          if (words.size() != 9 || !numbers(words, 1, 2)
              || !parse_source(words[3], words[4], words[5], capture.data)
              || !parse_source(words[6], words[7], words[8], capture.enable)
              || capture.data.kind == SOURCE_NONE) begin
            return $sformatf("%s:%0d: bad capture line", file_name, line_number);
          end
          capture.chain    = words[1].atoi();
          capture.position = words[2].atoi();
          captures.push_back(capture);

        end else if (words[0] == "observe") begin
          if (!(words.size() == 5 && numbers(words, 1, 2) && numbers(words, 4, 4))
              && !(words.size() == 9 && numbers(words, 1, 2) && numbers(words, 4, 4) && words[5] == "when"
                   && numbers(words, 6, 8) && words[8] inside {"0", "1"})) begin
            return $sformatf("%s:%0d: bad observe line", file_name, line_number);
          end
          observe.chain    = words[1].atoi();
          observe.position = words[2].atoi();
          observe.pin      = words[3];
          observe.index    = words[4].atoi();
          observe.selected        = words.size() == 9;
          observe.select_chain    = observe.selected ? words[6].atoi() : 0;
          observe.select_position = observe.selected ? words[7].atoi() : 0;
          observe.select_value    = observe.selected && words[8] == "1";
          observes.push_back(observe);

        end else begin
          return $sformatf("%s:%0d: unknown keyword %s", file_name, line_number, words[0]);
        end
      end
      $fclose(channel);

      for (int k = 0; k < CHAINS; k++) begin
        if (!seen[k]) begin
          return $sformatf("%s: chain %0d missing", file_name, k);
        end
      end
      if (captures.size() == 0) begin
        return $sformatf("%s: no known capture", file_name);
      end

      // Every position named must lie on its chain.
      foreach (captures[i]) begin
        capture_t item = captures[i];
        if (!on_chain(item.chain, item.position)
            || (item.data.kind == SOURCE_FLOP && !on_chain(item.data.chain, item.data.position))
            || (item.enable.kind == SOURCE_FLOP && !on_chain(item.enable.chain, item.enable.position))) begin
          return $sformatf("%s: a capture line of chain %0d bit %0d names a bit outside the chains", file_name,
                           item.chain, item.position);
        end
      end
      foreach (observes[i]) begin
        observe_t item = observes[i];
        if (!on_chain(item.chain, item.position)
            || (item.selected && !on_chain(item.select_chain, item.select_position))) begin
          return $sformatf("%s: an observe line of chain %0d bit %0d names a bit outside the chains", file_name,
                           item.chain, item.position);
        end
      end
      return "";
    endfunction

    function bit on_chain(int chain, int position);
      return chain < CHAINS && position < flops[chain];
    endfunction

    static function words_t split(string line);
      words_t words;
      string  word = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] inside {" ", "\t", "\n", "\r"}) begin
          if (word != "") begin
            words.push_back(word);
          end
          word = "";
        end else begin
          word = {word, line[i]};
        end
      end
      if (word != "") begin
        words.push_back(word);
      end
      return words;
    endfunction

    // Words first to last are unsigned decimal numbers
    static function bit numbers(words_t words, int first, int last);
      for (int w = first; w <= last; w++) begin
        if (words[w].len() == 0 || words[w].len() > 9) begin
          return 1'b0;
        end
        for (int i = 0; i < words[w].len(); i++) begin
          if (!(words[w][i] inside {["0":"9"]})) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    static function bit parse_source(string kind, string a, string b, output source_t source);
      words_t pair = '{a, b};
      source.kind = SOURCE_NONE;
      if (kind == "none") begin
        return a == "-" && b == "-";
      end
      if (!numbers(pair, 1, 1)) begin
        return 1'b0;
      end
      if (kind == "pin") begin
        source.kind  = SOURCE_PIN;
        source.pin   = a;
        source.index = b.atoi();
        return 1'b1;
      end
      if (kind == "flop" && numbers(pair, 0, 0)) begin
        source.kind     = SOURCE_FLOP;
        source.chain    = a.atoi();
        source.position = b.atoi();
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Shift record
  // ==========================================================================
  // Shift s drives scan_in bits shifted_in[s] and first samples scan_out
  // into shifted_out[s], so chain k of N flip-flops gives
  // shifted_out[s][k] = shifted_in[s - N][k].
  class shift_record;
    bit [CHAINS-1:0] shifted_in  [$];
    bit [CHAINS-1:0] shifted_out [$];

    function int shifts();
      return shifted_in.size();
    endfunction

    // Bit at a position after the shifts up to (not including) shift s
    function bit held(int chain, int position, int s);
      return shifted_in[s - 1 - position][chain];
    endfunction

    function bit unloaded(int chain, int s);
      return shifted_out[s][chain];
    endfunction

    // Mismatches of a flush over shifts [first, last) at a given length
    function int flush_errors(int chain, int length, int first, int last);
      int errors = 0;
      for (int s = first; s < last; s++) begin
        if (shifted_out[s][chain] != shifted_in[s - length][chain]) begin
          errors++;
        end
      end
      return errors;
    endfunction

    // Length that fits the flush best, for the report of a failure
    function int best_length(int chain, int load_end, int last, int longest);
      int best = 0;
      int best_errors = last;
      for (int length = 1; load_end + length < last && length <= longest + 64; length++) begin
        int errors = flush_errors(chain, length, load_end + length, last);
        if (errors < best_errors) begin
          best        = length;
          best_errors = errors;
        end
      end
      return best;
    endfunction
  endclass

endpackage
