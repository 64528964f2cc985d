package halmstad_xc_model;

  localparam int PORTS = 8;
  localparam int SLOTS = 64;
  localparam int TABLE_WORDS = 128;
  localparam int FULL_CAPACITY = 64;
  localparam int LAG_MAX = 4;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;

  // register map
  localparam logic [11:0] REG_ID = 12'h400;
  localparam logic [11:0] REG_STATUS = 12'h404;
  localparam logic [11:0] REG_TABLE_MASK = 12'h408;
  localparam logic [11:0] REG_SWAP = 12'h40C;
  localparam logic [11:0] REG_GRID = 12'h410;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h414;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h418;
  localparam logic [11:0] REG_STANDBY_CAP = 12'h420;
  localparam logic [11:0] REG_ACTIVE_CAP = 12'h440;
  localparam logic [11:0] REG_STANDBY_OFFSET = 12'h520;
  localparam logic [11:0] REG_PORT_STATUS = 12'h460;
  localparam logic [11:0] REG_CRC_ERR_COUNT = 12'h480;
  localparam logic [11:0] REG_ALIGN_ERR_COUNT = 12'h4A0;
  localparam logic [11:0] REG_CONFLICT_COUNT = 12'h4C0;
  localparam logic [11:0] REG_UNDERRUN_COUNT = 12'h4E0;
  localparam logic [11:0] REG_SLIP_COUNT = 12'h500;
  localparam logic [31:0] ID_VALUE = 32'h4858_0002;

  localparam int STATUS_ACTIVE_IDX = 0;
  localparam int STATUS_SWAP_PENDING = 1;
  localparam int STATUS_RELOAD_BUSY = 2;
  localparam int STATUS_CORE_BUSY = 3;
  localparam int STATUS_RAD_RESET = 4;

  localparam int IRQ_CONFLICT = 0;
  localparam int IRQ_SLIP = 1;
  localparam int IRQ_CRC_ERR = 2;
  localparam int IRQ_ALIGN_ERR = 3;
  localparam int IRQ_UNDERRUN = 4;
  localparam int IRQ_SWAP_DONE = 5;
  localparam int IRQ_SWAP_REFUSED = 6;
  localparam int IRQ_QUARANTINE = 7;

  typedef struct {
    bit enable;
    bit phase;
    int port;
    int slot;
  } entry_t;

  // what an output slot may carry
  typedef enum int {
    WORD_IDLE,
    WORD_VALID,
    WORD_EITHER,
    WORD_RELEASE
  } word_kind_t;

  typedef struct {
    word_kind_t kind;
    logic [63:0] data;
    int port;
    int slot;
    int seq;
    longint cycle;
  } expect_t;

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [63:0] word);
    logic feedback;
    for (int b = 63; b >= 0; b--) begin
      feedback = crc[31] ^ word[b];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_final(logic [31:0] crc);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  // saturating event counters
  localparam int COUNT_MAX = 65535;

  function automatic int counter_value(int events);
    return events > COUNT_MAX ? COUNT_MAX : events;
  endfunction

  function automatic bit counter_moves(int events_before, int events_after);
    return counter_value(events_before) != counter_value(events_after);
  endfunction

  function automatic int clamp_capacity(int capacity);
    return capacity > FULL_CAPACITY ? FULL_CAPACITY : capacity;
  endfunction

  // read phase from the conservative windows, -1 where the bench must not read
  function automatic int read_phase(int offset, int slot);
    int t;
    t = offset + slot;
    if (t >= 6 && t <= 58) return 1;
    if (t >= 70 && t <= 126) return 0;
    return -1;
  endfunction

  // self-identifying ingress word: port, slot, grid sequence and a check field
  function automatic logic [63:0] make_word(logic [15:0] salt, int port, int slot, int seq);
    logic [63:0] mix;
    mix = {salt, 8'(port), 8'(slot), 32'(seq)};
    mix = mix * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return {3'(port), 6'(slot), 16'(seq), mix[38:0]};
  endfunction

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("%h (port %0d slot %0d seq %0d)", word, word[63:61], word[60:55], word[54:39]);
  endfunction

  function automatic entry_t decode_entry(logic [15:0] bits);
    entry_t entry;
    entry.enable = bits[15];
    entry.phase = bits[9];
    entry.port = int'(bits[8:6]);
    entry.slot = int'(bits[5:0]);
    return entry;
  endfunction

  function automatic logic [15:0] encode_entry(bit enable, bit phase, int port, int slot, logic [4:0] reserved);
    return {enable, reserved, phase, 3'(port), 6'(slot)};
  endfunction

  // xorshift64* so that a seed gives the same stimulus in every simulator
  class xc_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class xc_map;
    string name;
    logic [63:0] words [TABLE_WORDS];
    int capacity [PORTS];
    int offset [PORTS];

    function new(string name);
      this.name = name;
      foreach (words[w]) words[w] = '0;
      foreach (capacity[o]) capacity[o] = 0;
      foreach (offset[p]) offset[p] = 0;
    endfunction

    function xc_map copy(string name);
      xc_map other;
      other = new(name);
      other.words = words;
      other.capacity = capacity;
      other.offset = offset;
      return other;
    endfunction

    function logic [15:0] entry_bits(int out, int slot);
      return words[2 * slot + out / 4][16 * (out % 4) +: 16];
    endfunction

    function entry_t entry(int out, int slot);
      return decode_entry(entry_bits(out, slot));
    endfunction

    function void set_entry(int out, int slot, logic [15:0] bits);
      words[2 * slot + out / 4][16 * (out % 4) +: 16] = bits;
    endfunction

    function int active_capacity(int out);
      return clamp_capacity(capacity[out]);
    endfunction

    // an entry that reads a blocked port makes no request
    function bit requests(int out, int slot, logic [PORTS-1:0] blocked = '0);
      entry_t e;
      e = entry(out, slot);
      return e.enable && slot < active_capacity(out) && !blocked[e.port];
    endfunction

    // a bank serves its two lowest-numbered requesting outputs, the rest lose
    function void serve(int slot, output bit lost [PORTS], output int conflicts [PORTS], input logic [PORTS-1:0] blocked = '0);
      int served [PORTS];
      entry_t e;
      foreach (served[b]) begin
        served[b] = 0;
        conflicts[b] = 0;
      end
      for (int out = 0; out < PORTS; out++) begin
        lost[out] = 0;
        if (requests(out, slot, blocked)) begin
          e = entry(out, slot);
          if (served[e.port] == 2) begin
            lost[out] = 1;
            conflicts[e.port] = 1;
          end else begin
            served[e.port]++;
          end
        end
      end
    endfunction

    function void conflicts_per_grid(output int count [PORTS], input logic [PORTS-1:0] blocked = '0);
      bit lost [PORTS];
      int conflicts [PORTS];
      foreach (count[b]) count[b] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        serve(slot, lost, conflicts, blocked);
        foreach (count[b]) count[b] += conflicts[b];
      end
    endfunction

    // AHB write into the standby table: both halves see hwdata, the lanes and TABLE_MASK pick the bits
    function void table_write(logic [11:0] address, logic [2:0] size, logic [31:0] hwdata, logic [31:0] table_mask);
      logic [3:0] lanes;
      logic [31:0] mask;
      int word;
      case (size)
        3'd0: lanes = 4'b0001 << address[1:0];
        3'd1: lanes = address[1] ? 4'b1100 : 4'b0011;
        default: lanes = 4'b1111;
      endcase
      for (int lane = 0; lane < 4; lane++) mask[8 * lane +: 8] = {8{lanes[lane]}};
      mask = mask & table_mask;
      word = int'(address[9:3]);
      if (address[2])
        words[word][63:32] = (hwdata & mask) | (words[word][63:32] & ~mask);
      else
        words[word][31:0] = (hwdata & mask) | (words[word][31:0] & ~mask);
    endfunction

    // rules the bench keeps for an ordinary table: phases from the offsets and at most two reads per bank
    function string rule_break(int offset [PORTS], bit allow_conflicts);
      entry_t e;
      int reads [PORTS];
      for (int slot = 0; slot < SLOTS; slot++) begin
        foreach (reads[b]) reads[b] = 0;
        for (int out = 0; out < PORTS; out++) begin
          e = entry(out, slot);
          if (!e.enable) continue;
          if (read_phase(offset[e.port], e.slot) != int'(e.phase))
            return $sformatf("output %0d slot %0d reads port %0d slot %0d with phase %0d", out, slot, e.port, e.slot, e.phase);
          if (requests(out, slot)) reads[e.port]++;
        end
        foreach (reads[b])
          if (reads[b] > 2 && !allow_conflicts)
            return $sformatf("bank %0d is read %0d times in slot %0d", b, reads[b], slot);
      end
      return "";
    endfunction
  endclass

  // a source slot that the conservative windows allow, or -1
  function automatic int pick_source_slot(xc_random rng, int offset);
    int slot;
    for (int attempt = 0; attempt < 200; attempt++) begin
      slot = rng.below(SLOTS);
      if (read_phase(offset, slot) >= 0) return slot;
    end
    return -1;
  endfunction

  function automatic logic [15:0] source_entry(xc_random rng, int offset [PORTS], int port, int slot);
    return encode_entry(1'b1, 1'(read_phase(offset[port], slot)), port, slot, 5'(rng.below(32)));
  endfunction

  // random table that keeps every rule: each bank read at most twice per slot time
  function automatic xc_map random_map(string name, xc_random rng, int offset [PORTS], int capacity [PORTS], int unused_port = -1);
    xc_map map;
    int reads [PORTS];
    int port;
    int slot;
    map = new(name);
    map.capacity = capacity;
    map.offset = offset;
    for (int j = 0; j < SLOTS; j++) begin
      foreach (reads[b]) reads[b] = 0;
      for (int out = 0; out < PORTS; out++) begin
        do port = rng.below(PORTS); while (reads[port] == 2 || port == unused_port);
        reads[port]++;
        slot = pick_source_slot(rng, offset[port]);
        if (j >= clamp_capacity(capacity[out]) && rng.chance(30))
          map.set_entry(out, j, encode_entry(1'b0, 1'(rng.below(2)), rng.below(PORTS), rng.below(SLOTS), 5'(rng.below(32))));
        else
          map.set_entry(out, j, source_entry(rng, offset, port, slot));
      end
    end
    return map;
  endfunction

  // put a source at one output slot and move other outputs off its bank if that slot would read it three times
  function automatic void place_source(xc_map map, xc_random rng, int offset [PORTS], int out, int slot, int port, int source_slot);
    int reads [PORTS];
    entry_t e;
    int other;
    map.set_entry(out, slot, source_entry(rng, offset, port, source_slot));
    foreach (reads[b]) reads[b] = 0;
    for (int o = 0; o < PORTS; o++) begin
      e = map.entry(o, slot);
      if (e.enable) reads[e.port]++;
    end
    for (int o = 0; o < PORTS && reads[port] > 2; o++) begin
      e = map.entry(o, slot);
      if (o == out || !e.enable || e.port != port) continue;
      do other = rng.below(PORTS); while (reads[other] >= 2 || other == port);
      map.set_entry(o, slot, source_entry(rng, offset, other, pick_source_slot(rng, offset[other])));
      reads[port]--;
      reads[other]++;
    end
  endfunction

  // one grid sent on one ingress port
  class xc_port_grid;
    int seq;
    longint start_cycle;
    int capacity;
    logic [63:0] sent_valid;
    bit locked;
    bit relock;
  endclass

  // ingress history and the expected output word
  class xc_model;
    logic [15:0] salt;
    bit timed;
    longint timer_base;
    xc_port_grid history [PORTS][$];
    xc_port_grid by_grid [PORTS][longint];
    longint quarantine_from [PORTS][$];
    longint release_low [PORTS][$];
    longint release_high [PORTS][$];
    longint release_grid [PORTS][$];
    longint block_grid [PORTS][$];
    longint block_early [PORTS][$];

    function new(logic [15:0] salt);
      this.salt = salt;
      new_epoch();
    endfunction

    // A rad reset restarts the timer and quarantines every port. A port that a
    // swap has blocked stays blocked, since only a release ends the block.
    function void new_epoch();
      logic [PORTS-1:0] blocked;
      blocked = '0;
      for (int p = 0; p < PORTS; p++)
        if (block_grid[p].size() > 0 && quarantined(p) && block_grid[p][block_grid[p].size() - 1] != FOREVER) blocked[p] = 1'b1;
      timed = 0;
      timer_base = 0;
      for (int p = 0; p < PORTS; p++) begin
        history[p].delete();
        by_grid[p].delete();
        quarantine_from[p].delete();
        release_low[p].delete();
        release_high[p].delete();
        release_grid[p].delete();
        block_grid[p].delete();
        block_early[p].delete();
        quarantine_from[p].push_back(-FOREVER);
        release_low[p].push_back(FOREVER);
        release_high[p].push_back(FOREVER);
        release_grid[p].push_back(FOREVER);
        block_grid[p].push_back(blocked[p] ? -FOREVER : FOREVER);
        block_early[p].push_back(blocked[p] ? -FOREVER : FOREVER);
      end
    endfunction

    function longint timer_grid(longint cycle);
      return (cycle - timer_base) >>> 6;
    endfunction

    function void set_timer_base(longint base);
      timer_base = base;
      timed = 1;
      for (int p = 0; p < PORTS; p++) begin
        by_grid[p].delete();
        foreach (history[p][i]) by_grid[p][timer_grid(history[p][i].start_cycle)] = history[p][i];
      end
    endfunction

    function void add_grid(int port, xc_port_grid grid);
      history[port].push_back(grid);
      if (timed) by_grid[port][timer_grid(grid.start_cycle)] = grid;
    endfunction

    function void quarantine(int port, longint cycle);
      int last;
      last = quarantine_from[port].size() - 1;
      if (release_low[port][last] != FOREVER) begin
        quarantine_from[port].push_back(cycle);
        release_low[port].push_back(FOREVER);
        release_high[port].push_back(FOREVER);
        release_grid[port].push_back(FOREVER);
        block_grid[port].push_back(FOREVER);
        block_early[port].push_back(FOREVER);
      end
    endfunction

    // offset of the last start word registered before a cycle, and 0 for a
    // port that has not locked since the rad reset
    function int offset_at(int port, longint cycle);
      for (int i = history[port].size() - 1; i >= 0; i--)
        if (history[port][i].locked && history[port][i].start_cycle < cycle)
          return int'((history[port][i].start_cycle - timer_base) & 63);
      return 0;
    endfunction

    function bit quarantined(int port);
      return release_low[port][release_low[port].size() - 1] == FOREVER;
    endfunction

    // A completed swap blocks every port that is quarantined when it applies,
    // and then releases a port only if the port's offset equals the standby
    // offset carried by the swap. A quarantine caused by a start word before
    // grid G always blocks the port, and one caused in the first three slot
    // times of G may. The release reaches the ports within a few slot times
    // of the grid boundary, so a source word written there may go either way.
    function void release_quarantine(longint grid, int offset [PORTS], bit settled = 1'b1);
      longint begin_cycle;
      int last;
      begin_cycle = timer_base + 64 * grid;
      for (int p = 0; p < PORTS; p++) begin
        last = quarantine_from[p].size() - 1;
        if (release_low[p][last] != FOREVER) continue;
        if (quarantine_from[p][last] < begin_cycle) begin
          if (block_grid[p][last] == FOREVER) block_grid[p][last] = grid;
          if (block_early[p][last] == FOREVER) block_early[p][last] = grid;
        end else if (quarantine_from[p][last] < begin_cycle + 3) begin
          if (block_early[p][last] == FOREVER) block_early[p][last] = grid;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        last = quarantine_from[p].size() - 1;
        if (release_low[p][last] != FOREVER || quarantine_from[p][last] >= begin_cycle) continue;
        if (offset_at(p, begin_cycle) != offset[p]) continue;
        release_low[p][last] = begin_cycle - 2;
        release_high[p][last] = settled ? begin_cycle + 32 : FOREVER;
        release_grid[p][last] = grid;
      end
    endfunction

    // A core reset can cut a release short. Whether the rad side took it is
    // known once software reads the port's status.
    function void settle_release(int port, bit released);
      int last;
      last = quarantine_from[port].size() - 1;
      if (release_low[port][last] == FOREVER || release_high[port][last] != FOREVER) return;
      if (released) begin
        release_high[port][last] = release_low[port][last] + 34;
      end else begin
        release_low[port][last] = FOREVER;
        release_grid[port][last] = FOREVER;
      end
    endfunction

    // Words from before a quarantine may have left under a table whose grid
    // started before the quarantine, so from the first swap that blocks the port they never
    // leave again, whether or not that swap releases it.
    function word_kind_t block_state(int port, longint cycle, longint grid);
      word_kind_t state;
      state = WORD_VALID;
      foreach (quarantine_from[port][i]) begin
        if (cycle >= quarantine_from[port][i]) continue;
        if (block_grid[port][i] <= grid) return WORD_IDLE;
        if (block_early[port][i] <= grid) state = WORD_EITHER;
      end
      return state;
    endfunction

    // Ports blocked for the whole of a grid. The block ends at the release,
    // a few slot times into the swap's grid, which is taken here as the start
    // of that grid, so a table that reads a released port three times in its
    // first slots gives an inexact conflict count.
    function logic [PORTS-1:0] blocked_ports(longint grid);
      logic [PORTS-1:0] blocked;
      blocked = '0;
      for (int p = 0; p < PORTS; p++)
        foreach (block_grid[p][i])
          if (block_grid[p][i] <= grid && release_grid[p][i] > grid) blocked[p] = 1'b1;
      return blocked;
    endfunction

    function word_kind_t quarantine_state(int port, longint cycle);
      for (int i = quarantine_from[port].size() - 1; i >= 0; i--) begin
        if (cycle < quarantine_from[port][i]) continue;
        if (cycle < release_low[port][i]) return WORD_IDLE;
        if (cycle < release_high[port][i]) return WORD_RELEASE;
        return WORD_VALID;
      end
      return WORD_VALID;
    endfunction

    function expect_t expect_word(xc_map map, longint grid, int out, int slot);
      expect_t result;
      entry_t e;
      bit lost [PORTS];
      int conflicts [PORTS];
      xc_port_grid source;
      longint source_grid;
      logic [PORTS-1:0] blocked;
      word_kind_t block;
      word_kind_t state;
      result.kind = WORD_IDLE;
      result.data = '0;
      result.port = -1;
      result.slot = -1;
      result.seq = -1;
      result.cycle = 0;
      blocked = blocked_ports(grid);
      if (!map.requests(out, slot, blocked)) return result;
      map.serve(slot, lost, conflicts, blocked);
      if (lost[out]) return result;
      e = map.entry(out, slot);
      source_grid = grid - (e.phase ? 1 : 2);
      result.port = e.port;
      result.slot = e.slot;
      if (!by_grid[e.port].exists(source_grid)) return result;
      source = by_grid[e.port][source_grid];
      result.seq = source.seq;
      result.cycle = source.start_cycle + e.slot;
      result.data = make_word(salt, e.port, e.slot, source.seq);
      if (!source.locked || !source.sent_valid[e.slot] || e.slot >= clamp_capacity(source.capacity)) return result;
      block = block_state(e.port, result.cycle, grid);
      if (block == WORD_IDLE) return result;
      state = quarantine_state(e.port, result.cycle);
      if (state == WORD_IDLE) return result;
      result.kind = state;
      if (state == WORD_VALID && source.relock && e.slot == 0) result.kind = WORD_EITHER;
      if (block == WORD_EITHER) result.kind = WORD_EITHER;
      return result;
    endfunction
  endclass

endpackage
