// Message records, traffic generation and the scoreboard of the top-level testbench

package rbp_tb_pkg;

  localparam int PORTS = 4;
  localparam int QUEUES = 256;
  localparam int BANKS = 2;
  localparam int CREDITS = 64;
  localparam int POINTER_MASK = (1 << 19) - 1;
  localparam int LINE_MASK = (1 << 13) - 1;

  // minimum reset lengths, in cycles of the domain's own clock
  localparam int RX_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;

  // Core cycles after a snoop's response within which a tail update may still follow a pop that the
  // snoop saw, since the tail update leaves 14 cycles after the last pop.
  localparam int SNOOP_WINDOW = 16;

  // core cycles after its header when a message that can only be dropped is taken as dropped
  int drop_age = 2000;

  // interface figures
  localparam int SNOOP_LATENCY = 16;
  localparam int SNOOP_SPACING_MIN = 2;
  localparam int SNOOP_SPACING_MAX = 3;
  localparam int RX_READY_RISE_MIN = 8;
  localparam int RX_READY_RISE_MAX = 15;
  localparam int RING_LOST_EDGES = 2;

  // The interface gives about 258 cycles from a core reset's release to the east ready signals, which the bench
  // takes as two cycles either way.
  localparam int CLEAR_CYCLES_MIN = 256;
  localparam int CLEAR_CYCLES_MAX = 260;

  // top node registers
  localparam int REG_ID = 'h000;
  localparam int REG_QSEL = 'h004;
  localparam int REG_BASE_LO = 'h008;
  localparam int REG_BASE_HI = 'h00C;
  localparam int REG_CMD = 'h010;
  localparam int REG_CTX_READ = 'h014;
  localparam int REG_RD_LO = 'h018;
  localparam int REG_RD_HI = 'h01C;
  localparam int REG_RD_TAIL = 'h020;
  localparam int REG_RD_HEAD = 'h024;
  localparam int REG_STATUS = 'h030;
  localparam int REG_COUNTERS = 'h040;

  // partition node registers
  localparam int REG_PORT_STATUS = 'h004;
  localparam int REG_PORT_COUNTERS = 'h010;

  localparam int CMD_WRITE_CONTEXT = 1;
  localparam int CMD_SET_ENABLE = 2;
  localparam int CMD_CLEAR_ENABLE = 4;
  localparam int CMD_RESET_POINTERS = 8;

  typedef enum int {PENDING, GRANTED, DROPPED, LOST} fate_t;

  // set by the test while a reset may take a port's ready away
  bit ready_may_fall[PORTS] = '{default: 0};
  bit core_resetting = 0;
  bit queues_cleared = 1;
  bit core_reset_asserted = 0;
  bit rx_reset_asserted[PORTS] = '{default: 0};
  bit junk_when_idle = 0;

  string phase = "start";
  int errors = 0;
  int max_errors = 1;
  longint core_cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t core cycle %0d, %s: %s", $time, core_cycle, phase, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL after %0d error(s)", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned mix(int unsigned x);
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  // payload byte k of a port's message, so that every byte names its message and place
  function automatic byte unsigned payload_byte(int port, int serial, int k);
    int unsigned word;
    word = mix(32'h9e3779b9 * (port + 1) ^ (serial << 12) ^ (k >> 2) * 32'h85ebca77);
    return byte'(word >> (8 * (k & 3)));
  endfunction

  function automatic int pointer_distance(int unsigned from, int unsigned to);
    return int'((to - from) & POINTER_MASK);
  endfunction

  class Message;
    int id;
    int port;
    int serial;
    int queue;
    int length;
    fate_t fate = PENDING;

    // allowed outcomes
    bit can_grant;
    bit can_drop;
    bit can_lose;
    bit can_abort;
    bit drop_for_length;
    bit lost_in_core_reset = 0;

    longint header_cycle;
    int flits_accepted = 0;
    bit cut = 0;
    int unsigned start;
    bit aborted = 0;
    longint tail_cycle;

    // flits seen with their own data and flits seen zeroed, in an aborted message
    int last_true_flit = -1;
    int first_zero_flit = 1 << 30;

    function int payload_flits();
      return (length + 15) / 16;
    endfunction

    function byte unsigned data_byte(int k);
      return payload_byte(port, serial, k);
    endfunction

    function bit [127:0] header_flit(int unsigned filler);
      bit [127:0] flit;
      flit = {mix(filler), mix(filler + 1), mix(filler + 2), mix(filler + 3)};
      flit[7:0] = queue[7:0];
      flit[23:8] = length[15:0];
      return flit;
    endfunction

    // bytes past the length carry filler, which the design must ignore
    function bit [127:0] payload_flit(int index);
      bit [127:0] flit;
      for (int i = 0; i < 16; i++) begin
        int k = 16 * index + i;
        flit[8 * i +: 8] = k < length ? data_byte(k) : byte'(mix(id * 131 + k));
      end
      return flit;
    endfunction

    function string name();
      return $sformatf("message %0d (port %0d #%0d, queue %0d, length %0d, header in cycle %0d)", id, port, serial, queue, length, header_cycle);
    endfunction
  endclass

  class Extent;
    int unsigned start;
    int length;
    Message message;
  endclass

  class LineWrite;
    bit [33:0] address;
    int unsigned line;
    bit [511:0] data;
    longint cycle;
  endclass

  class TailRecord;
    longint cycle;
    int unsigned start;
    int unsigned finish;
    int payload_flits;
  endclass

  class QueueState;
    int queue;
    bit enabled = 0;
    int size = 0;
    bit [33:0] base = 0;
    bit configured = 0;
    longint unsettled_until = -1;
    int unsigned tail = 0;
    int unsigned head_line = 0;
    int unsigned check_line = 0;
    LineWrite written[int];
    Extent extents[$];
    TailRecord tails[$];
    int tails_pruned = 0;

    function new(int number);
      queue = number;
      clear();
    endfunction

    function void clear();
      TailRecord first = new;
      tail = 0;
      head_line = 0;
      check_line = 0;
      written.delete();
      extents.delete();
      tails.delete();
      tails_pruned = 0;
      first.cycle = -1;
      first.start = 0;
      first.finish = 0;
      first.payload_flits = 0;
      tails.push_back(first);
    endfunction

    function int capacity();
      return 64 << size;
    endfunction

    function bit [33:0] line_address(int unsigned line);
      return base + 34'(line & ((1 << size) - 1));
    endfunction

    // The line pointer that a write to this host line stands for, among the lines not yet checked.
    function int unsigned line_of_address(bit [33:0] address);
      int unsigned offset = int'(address - base) & ((1 << size) - 1);
      return (check_line + ((offset - check_line) & ((1 << size) - 1))) & LINE_MASK;
    endfunction

    function bit line_seen(int unsigned line);
      int unsigned offset = line & ((1 << size) - 1);
      int behind = int'((check_line - line) & LINE_MASK);
      if (written.exists(offset) && written[offset].line == line) return 1;
      return behind >= 1 && behind <= 4096;
    endfunction
  endclass

  class Snoop;
    int queue;
    int unsigned line;
    longint taken_cycle;
    int tails_before;
    bit line_written;
    bit responded = 0;
    longint response_cycle;
    bit hit;
    int fill;
    bit [511:0] data;
  endclass

  // per-port traffic settings
  class PortTraffic;
    bit running = 0;
    int queues[$];
    int min_length = 64;
    int max_length = 1024;
    int zero_percent = 0;
    bit residue = 0;
    int limit = -1;
    int generated = 0;
    int directed_queue[$];
    int directed_length[$];
  endclass

  class Scoreboard;
    Message messages[$];
    Message by_port[PORTS][$];
    int first_open[PORTS];
    Message presenting[PORTS];
    int serial[PORTS];
    PortTraffic traffic[PORTS];
    QueueState queues[QUEUES];
    Snoop snoops[$];
    Snoop answered[$];

    // counts, compared with the counter registers
    int grants = 0;
    int drops_disabled = 0;
    int drops_length = 0;
    int tail_updates = 0;
    int aborts = 0;
    int snoops_taken = 0;
    int snoop_hits = 0;
    int releases = 0;
    int port_flits[PORTS];
    int port_headers[PORTS];
    int port_drops[PORTS];
    int port_aborts[PORTS];

    // drops that may instead have been lost unread, so a counter may read that many fewer
    int uncertain_disabled = 0;
    int uncertain_length = 0;
    int uncertain_port[PORTS];
    int first_after_core_reset = 0;

    // A link reset may take a header that the framer has already read and counted.
    int headers_taken[PORTS];

    // consumer of the queues
    bit prompt_release = 1;
    int release_delay_min = 0;
    int release_delay_max = 0;
    bit release_by_line = 0;
    int release_wanted[int];
    longint release_due[int];
    bit release_held[int];

    longint last_progress_cycle = 0;
    int progress_limit = 6000;
    bit in_core_reset = 0;
    longint tail_count_by_bank[BANKS];

    function new();
      for (int q = 0; q < QUEUES; q++) queues[q] = new(q);
      for (int p = 0; p < PORTS; p++) begin
        traffic[p] = new;
        first_open[p] = 0;
        serial[p] = 0;
        port_flits[p] = 0;
        port_headers[p] = 0;
        port_drops[p] = 0;
        port_aborts[p] = 0;
        uncertain_port[p] = 0;
        headers_taken[p] = 0;
      end
      foreach (tail_count_by_bank[b]) tail_count_by_bank[b] = 0;
    endfunction

    // Context as software set it. Messages around a change may see either context.
    function void set_context(int q, bit [33:0] base, int size, bit enabled);
      queues[q].base = base;
      queues[q].size = size;
      queues[q].enabled = enabled;
      queues[q].configured = 1;
    endfunction

    function void unsettle(int q, longint deadline);
      queues[q].unsettled_until = deadline;
      for (int p = 0; p < PORTS; p++) begin
        foreach (by_port[p][i]) begin
          Message m = by_port[p][i];
          if (m.fate == PENDING && m.queue == q && !m.lost_in_core_reset) begin
            m.can_grant = 1;
            m.can_drop = 1;
          end
        end
      end
    endfunction

    function void reset_pointers(int q);
      queues[q].clear();
    endfunction

    // generation

    // A tail update names only its queue and end, so two waiting messages of one queue and length could not be
    // told apart. Messages of one port are taken in order, unless an earlier one may have been dropped.
    function bit clashes(int port, int q, int length, bit own_port);
      for (int p = 0; p < PORTS; p++) begin
        if (p == port && !own_port) continue;
        if (presenting[p] != null && presenting[p].queue == q && presenting[p].length == length) return 1;
        for (int i = first_open[p]; i < by_port[p].size(); i++) begin
          Message m = by_port[p][i];
          if (m.fate == PENDING && m.queue == q && m.length == length && (p != port || m.can_drop || m.can_lose)) return 1;
        end
      end
      return 0;
    endfunction

    function Message next_message(int port);
      PortTraffic t = traffic[port];
      Message m;
      int q;
      int length;
      bit directed = t.directed_queue.size() > 0;
      if (directed) begin
        q = t.directed_queue.pop_front();
        length = t.directed_length.pop_front();
      end else begin
        if (!t.running || t.queues.size() == 0) return null;
        if (t.limit >= 0 && t.generated >= t.limit) return null;
        q = t.queues[$urandom_range(t.queues.size() - 1)];
        if ($urandom_range(99) < t.zero_percent) length = 0;
        else length = $urandom_range(t.max_length, t.min_length);
        if (t.residue) length = length - (length % PORTS) + port;
        for (int tries = 0; tries < 16 && clashes(port, q, length, 1); tries++) begin
          length = $urandom_range(t.max_length, t.min_length);
          if (t.residue) length = length - (length % PORTS) + port;
        end
        if (clashes(port, q, length, 1)) length = t.max_length - (t.max_length % PORTS) + port;
        while (clashes(port, q, length, 1)) length += PORTS;
        t.generated++;
      end
      if (directed && clashes(port, q, length, 0))
        fail($sformatf("bench: port %0d would send queue %0d length %0d while another port has the same", port, q, length));
      m = new;
      m.port = port;
      m.queue = q;
      m.length = length;
      m.serial = serial[port]++;
      presenting[port] = m;
      return m;
    endfunction

    // link events

    function void header_accepted(Message m, longint cycle);
      QueueState qs = queues[m.queue];
      m.id = messages.size();
      m.header_cycle = cycle;
      messages.push_back(m);
      by_port[m.port].push_back(m);
      presenting[m.port] = null;
      port_flits[m.port]++;
      port_headers[m.port]++;
      if (!qs.enabled) begin
        m.can_drop = 1;
      end else if (m.length > qs.capacity() - 64) begin
        m.can_drop = 1;
        m.drop_for_length = 1;
      end else begin
        m.can_grant = 1;
      end
      if (cycle <= qs.unsettled_until) begin
        m.can_grant = 1;
        m.can_drop = 1;
      end
      if (rx_reset_asserted[m.port]) begin
        m.can_lose = 1;
        m.can_abort = 1;
      end
      if (core_reset_asserted) begin
        m.can_grant = 0;
        m.can_lose = 1;
        m.lost_in_core_reset = 1;
      end
    endfunction

    // A message that can only be dropped is settled once it is old enough that no context command still
    // in flight could have let it through.
    function void settle_old_drops(longint cycle);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = first_open[p]; i < by_port[p].size(); i++) begin
          Message m = by_port[p][i];
          if (cycle - m.header_cycle < drop_age) break;
          if (m.fate == PENDING && m.can_drop && !m.can_grant && !m.can_lose) settle(m);
        end
        advance(p);
      end
    endfunction

    function void payload_accepted(Message m);
      m.flits_accepted++;
      port_flits[m.port]++;
    endfunction

    // Ready falls only in a reset, so a message cut by it may be aborted or lost.
    function void message_cut(Message m);
      if (m.flits_accepted < m.payload_flits()) m.cut = 1;
      m.can_lose = 1;
      m.can_abort = 1;
    endfunction

    function void link_dropped(int port);
      presenting[port] = null;
    endfunction

    // A link reset loses the port's headers not yet read, and aborts its granted messages.
    function void rx_reset(int port);
      for (int i = first_open[port]; i < by_port[port].size(); i++) begin
        Message m = by_port[port][i];
        if (m.fate == PENDING) begin
          m.can_lose = 1;
          m.can_abort = 1;
        end
      end
      presenting[port] = null;
      port_flits[port] = 0;
      headers_taken[port]++;
    endfunction

    function void core_reset();
      foreach (messages[i]) begin
        if (messages[i].fate == PENDING) begin
          messages[i].can_lose = 1;
          messages[i].can_grant = 0;
          messages[i].lost_in_core_reset = 1;
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        queues[q].clear();
        queues[q].enabled = 0;
        queues[q].configured = 0;
      end
      grants = 0;
      drops_disabled = 0;
      drops_length = 0;
      tail_updates = 0;
      aborts = 0;
      snoops_taken = 0;
      snoop_hits = 0;
      releases = 0;
      uncertain_disabled = 0;
      uncertain_length = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_drops[p] = 0;
        port_aborts[p] = 0;
        uncertain_port[p] = 0;
        headers_taken[p] = 0;
      end
      first_after_core_reset = messages.size();
      release_wanted.delete();
      release_due.delete();
      snoops.delete();
      answered.delete();
      for (int p = 0; p < PORTS; p++) presenting[p] = null;
    endfunction

    // east edge

    function int queue_of_address(bit [33:0] address);
      int q = int'(address[19:12]);
      QueueState qs = queues[q];
      if (!qs.configured || address[33:20] != qs.base[33:20] || int'(address[11:0]) >= (1 << qs.size)) return -1;
      return q;
    endfunction

    function void line_written(bit [33:0] address, bit [511:0] data, longint cycle);
      int q = queue_of_address(address);
      QueueState qs;
      LineWrite w;
      if (q < 0) begin
        fail($sformatf("line written at %h, which is no queue's", address));
        return;
      end
      // Lines of different messages may leave in any order, so each write is held by its place in the queue
      // until a tail update covers it.
      qs = queues[q];
      w = new;
      w.address = address;
      w.line = qs.line_of_address(address);
      w.data = data;
      w.cycle = cycle;
      if (((w.line - qs.head_line) & LINE_MASK) >= (1 << qs.size))
        fail($sformatf("queue %0d: line %0d written while the head is at line %0d (over the consumer)", q, w.line, qs.head_line));
      if (qs.written.exists(w.line & ((1 << qs.size) - 1))) begin
        LineWrite first = qs.written[w.line & ((1 << qs.size) - 1)];
        fail($sformatf("queue %0d: line %0d written at %h in cycle %0d and again in cycle %0d before a tail update covered it",
                       q, first.line, address, first.cycle, cycle));
        return;
      end
      qs.written[w.line & ((1 << qs.size) - 1)] = w;
    endfunction

    function bit skippable(Message m);
      return m.can_drop || m.can_lose;
    endfunction

    function void tail_update(int q, int unsigned finish, bit abort, longint cycle);
      QueueState qs = queues[q];
      int length = pointer_distance(qs.tail, finish);
      int found_port = -1;
      int found_index = -1;
      Message m;
      tail_updates++;
      tail_count_by_bank[q % BANKS]++;
      last_progress_cycle = cycle;
      if (!qs.configured) begin
        fail($sformatf("tail update for queue %0d, which is not set up", q));
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int i = first_open[p]; i < by_port[p].size(); i++) begin
          Message c = by_port[p][i];
          if (c.fate != PENDING) continue;
          if (c.queue == q && c.can_grant && c.length == length && (abort ? c.can_abort : !c.cut)) begin
            if (found_port >= 0) fail($sformatf("bench: queue %0d tail %h matches messages of ports %0d and %0d", q, finish, found_port, p));
            found_port = p;
            found_index = i;
            break;
          end
          if (!skippable(c)) break;
        end
      end
      if (found_port < 0) begin
        fail($sformatf("queue %0d: tail update to %h (abort %0d) after tail %h fits no message waiting (length would be %0d)%s",
                       q, finish, abort, qs.tail, length, waiting_messages()));
        return;
      end

      // earlier messages of the port were dropped or lost
      for (int i = first_open[found_port]; i < found_index; i++) settle(by_port[found_port][i]);
      m = by_port[found_port][found_index];
      m.fate = GRANTED;
      m.start = qs.tail;
      m.aborted = abort;
      m.tail_cycle = cycle;
      grants++;
      if (abort) begin
        aborts++;
        port_aborts[m.port]++;
      end
      advance(found_port);

      if (pointer_distance(qs.head_line << 6, finish) > qs.capacity())
        fail($sformatf("%s: ends at %h, beyond the head %h plus the queue size", m.name(), finish, qs.head_line << 6));
      begin
        Extent e = new;
        TailRecord r = new;
        e.start = m.start;
        e.length = m.length;
        e.message = m;
        qs.extents.push_back(e);
        while (qs.extents.size() > 512) void'(qs.extents.pop_front());
        r.cycle = cycle;
        r.start = m.start;
        r.finish = finish;
        r.payload_flits = m.payload_flits();
        qs.tails.push_back(r);
        if (qs.tails.size() > 256) begin
          void'(qs.tails.pop_front());
          qs.tails_pruned++;
        end
      end
      qs.tail = finish;

      // every line that the message completed has left already
      while (pointer_distance(qs.check_line << 6, qs.tail) >= 64 && pointer_distance(qs.check_line << 6, qs.tail) < (1 << 18)) begin
        int unsigned offset = qs.check_line & ((1 << qs.size) - 1);
        if (!qs.written.exists(offset) || qs.written[offset].line != qs.check_line) begin
          fail($sformatf("queue %0d: line %0d not written by the tail update of %s", q, qs.check_line, m.name()));
          return;
        end
        check_line(qs, qs.written[offset]);
        qs.written.delete(offset);
        qs.check_line = (qs.check_line + 1) & LINE_MASK;
      end
      want_release(q, cycle);
    endfunction

    function string waiting_messages();
      string text = "; waiting:";
      for (int p = 0; p < PORTS; p++)
        for (int i = first_open[p]; i < by_port[p].size() && i < first_open[p] + 6; i++) begin
          Message m = by_port[p][i];
          text = {text, $sformatf(" [port %0d #%0d q%0d len %0d %s%s%s%s%s flits %0d]", p, m.serial, m.queue, m.length,
                                  m.fate == PENDING ? "" : m.fate.name(), m.can_grant ? "g" : "", m.can_drop ? "d" : "",
                                  m.can_lose ? "l" : "", m.cut ? "c" : "", m.flits_accepted)};
        end
      return text;
    endfunction

    function void settle(Message m);
      if (m.fate != PENDING) return;
      if (m.lost_in_core_reset) begin
        m.fate = LOST;
      end else if (m.can_drop) begin
        m.fate = DROPPED;
        if (m.drop_for_length) drops_length++;
        else drops_disabled++;
        port_drops[m.port]++;
        if (m.can_lose) begin
          if (m.drop_for_length) uncertain_length++;
          else uncertain_disabled++;
          uncertain_port[m.port]++;
        end
      end else if (m.can_lose) begin
        m.fate = LOST;
      end else begin
        fail($sformatf("%s was passed over by a later message of its port", m.name()));
      end
    endfunction

    function void advance(int port);
      while (first_open[port] < by_port[port].size() && by_port[port][first_open[port]].fate != PENDING) first_open[port]++;
    endfunction

    // The byte at pointer x of a queue, as the message holding it gives it.
    function bit find_byte(QueueState qs, int unsigned x, output Message m, output int k);
      for (int i = qs.extents.size() - 1; i >= 0; i--) begin
        int d = pointer_distance(qs.extents[i].start, x);
        if (d < qs.extents[i].length) begin
          m = qs.extents[i].message;
          k = d;
          return 1;
        end
      end
      return 0;
    endfunction

    // An aborted message keeps its data up to some flit and is zero from there on.
    function bit byte_matches(Message m, int k, byte unsigned seen);
      byte unsigned expected = m.data_byte(k);
      int flit = k / 16;
      if (!m.aborted) return seen == expected;
      if (flit >= m.flits_accepted) return seen == 0;
      if (seen == expected && expected != 0) begin
        if (flit >= m.first_zero_flit) return 0;
        if (flit > m.last_true_flit) m.last_true_flit = flit;
        return 1;
      end
      if (seen == 0) begin
        if (expected != 0) begin
          if (flit <= m.last_true_flit) return 0;
          if (flit < m.first_zero_flit) m.first_zero_flit = flit;
        end
        return 1;
      end
      return 0;
    endfunction

    // each byte as seen, with the message and byte that should be there
    function string line_story(QueueState qs, LineWrite w);
      string text = "";
      int last_id = -1;
      for (int i = 0; i < 64; i++) begin
        Message m;
        int k;
        if (find_byte(qs, ((qs.check_line << 6) + i) & POINTER_MASK, m, k)) begin
          if (m.id != last_id) text = {text, $sformatf(" | message %0d from byte %0d:", m.id, k)};
          last_id = m.id;
          text = {text, $sformatf(" %h/%h", w.data[8 * i +: 8], m.data_byte(k))};
        end
      end
      return text;
    endfunction

    function void check_line(QueueState qs, LineWrite w);
      int unsigned line_start = qs.check_line << 6;
      if (w.address != qs.line_address(qs.check_line)) begin
        fail($sformatf("queue %0d: line %0d written at %h, expected %h", qs.queue, qs.check_line, w.address, qs.line_address(qs.check_line)));
        return;
      end
      for (int i = 0; i < 64; i++) begin
        Message m;
        int k;
        byte unsigned seen = w.data[8 * i +: 8];
        if (!find_byte(qs, (line_start + i) & POINTER_MASK, m, k)) begin
          fail($sformatf("bench: queue %0d byte %h has no message", qs.queue, (line_start + i) & POINTER_MASK));
          return;
        end
        if (!byte_matches(m, k, seen)) begin
          fail($sformatf("queue %0d line %0d (host %h, written in cycle %0d) byte %0d is %h, expected %h, byte %0d of %s%s; line %s",
                         qs.queue, qs.check_line, w.address, w.cycle, i, seen, m.data_byte(k), k, m.name(), m.aborted ? " (aborted)" : "",
                         line_story(qs, w)));
          return;
        end
      end
    endfunction

    // consumer

    function void want_release(int q, longint cycle);
      int unsigned line = (queues[q].tail >> 6) & LINE_MASK;
      if (release_held.exists(q)) return;
      if (line == queues[q].head_line && !release_wanted.exists(q)) return;
      release_wanted[q] = int'(line);
      if (!release_due.exists(q)) release_due[q] = cycle + (prompt_release ? 0 : $urandom_range(release_delay_max, release_delay_min));
    endfunction

    // the next release to offer, or -1
    function int next_release(longint cycle, output int unsigned head);
      foreach (release_due[q]) begin
        if (release_due[q] <= cycle) begin
          int unsigned target = release_wanted[q];
          int unsigned current = queues[q].head_line;
          if (release_by_line && target != current) head = (current + 1) & LINE_MASK;
          else head = target;
          return q;
        end
      end
      return -1;
    endfunction

    function void release_taken(int q, int unsigned head, longint cycle);
      releases++;
      if (!release_wanted.exists(q)) begin
        queues[q].head_line = head;
        return;
      end
      queues[q].head_line = head;
      if (head == release_wanted[q]) begin
        release_wanted.delete(q);
        release_due.delete(q);
      end else if (!prompt_release) begin
        release_due[q] = cycle + $urandom_range(release_delay_max, release_delay_min) / 4;
      end
    endfunction

    // snoops

    function void snoop_taken(int q, int unsigned line, longint cycle);
      Snoop s = new;
      QueueState qs = queues[q];
      s.queue = q;
      s.line = line;
      s.taken_cycle = cycle;
      s.tails_before = qs.tails_pruned;
      foreach (qs.tails[i]) if (qs.tails[i].cycle < cycle) s.tails_before = qs.tails_pruned + i + 1;
      s.line_written = qs.line_seen(line);
      snoops.push_back(s);
      snoops_taken++;
    endfunction

    function void snoop_response(int q, bit hit, int fill, bit [511:0] data, longint cycle);
      Snoop s;
      int latency;
      if (snoops.size() == 0) begin
        fail($sformatf("snoop response for queue %0d with no snoop waiting", q));
        return;
      end
      s = snoops.pop_front();
      latency = int'(cycle - s.taken_cycle);
      if (latency != SNOOP_LATENCY)
        fail($sformatf("snoop of queue %0d answered after %0d cycles, not %0d", s.queue, latency, SNOOP_LATENCY));
      if (q != s.queue) fail($sformatf("snoop response names queue %0d, the snoop taken first was for queue %0d", q, s.queue));
      s.responded = 1;
      s.response_cycle = cycle;
      s.hit = hit;
      s.fill = fill;
      s.data = data;
      if (hit) snoop_hits++;
      answered.push_back(s);
    endfunction

    // Judged once every tail update that could be ordered ahead of the snoop's read has been seen.
    function void judge_snoop(Snoop s);
      QueueState qs = queues[s.queue];
      int first = s.tails_before - 1 - qs.tails_pruned;
      int tails_seen = s.tails_before - qs.tails_pruned;
      int last = first;
      bit miss_allowed = 0;
      bit hit_allowed = 0;
      int unsigned finish = ((s.line << 6) | s.fill) & POINTER_MASK;
      if (first < 0) begin
        fail($sformatf("bench: snoop of queue %0d outlived its tail records", s.queue));
        return;
      end
      for (int i = first + 1; i < qs.tails.size(); i++) if (qs.tails[i].cycle <= s.response_cycle + SNOOP_WINDOW) last = i;
      for (int i = first; i <= last + 1 && i < qs.tails.size(); i++) begin
        TailRecord r = qs.tails[i];
        if (i > last) begin
          // only the first merge of the message after the window can have come before the snoop's read
        end else if ((r.finish & 63) == 0 || ((r.finish >> 6) & LINE_MASK) != s.line) miss_allowed = 1;
        else if (s.hit && r.finish == finish) hit_allowed = 1;
        // a merge that completes a message's first line leaves fill 0 until its last pop
        if (i >= tails_seen && (r.start & 63) != 0 && pointer_distance(r.start, r.finish) > 64 - (r.start & 63)
            && (64 - (r.start & 63) - 1) / 16 != r.payload_flits - 1) miss_allowed = 1;
      end
      if (s.hit && s.fill == 0) begin
        fail($sformatf("snoop of queue %0d line %0d: hit with fill 0", s.queue, s.line));
        return;
      end
      if (!s.hit) begin
        if (s.fill != 0 || s.data != 0) fail($sformatf("snoop miss of queue %0d line %0d carries fill %0d or data", s.queue, s.line, s.fill));
        else if (!miss_allowed) fail($sformatf("snoop of queue %0d line %0d (taken in cycle %0d, answered in %0d) missed, the staged line holds %0d bytes%s",
                                               s.queue, s.line, s.taken_cycle, s.response_cycle, qs.tails[last].finish & 63, tail_history(qs, first, last)));
        return;
      end
      if (s.line_written) begin
        fail($sformatf("snoop of queue %0d line %0d hit, but the line had left on the east edge before it was taken", s.queue, s.line));
        return;
      end
      if (!hit_allowed) begin
        fail($sformatf("snoop of queue %0d line %0d (taken in cycle %0d, answered in %0d) hit with fill %0d, which no message end allows%s",
                       s.queue, s.line, s.taken_cycle, s.response_cycle, s.fill, tail_history(qs, first, last)));
        return;
      end
      for (int i = 0; i < 64; i++) begin
        byte unsigned seen = s.data[8 * i +: 8];
        if (i >= s.fill) begin
          if (seen != 0) begin
            fail($sformatf("snoop of queue %0d line %0d: byte %0d past fill %0d is %h", s.queue, s.line, i, s.fill, seen));
            return;
          end
        end else begin
          Message m;
          int k;
          if (!find_byte(qs, ((s.line << 6) + i) & POINTER_MASK, m, k)) begin
            fail($sformatf("bench: snoop of queue %0d line %0d byte %0d has no message", s.queue, s.line, i));
            return;
          end
          if (!byte_matches(m, k, seen)) begin
            fail($sformatf("snoop of queue %0d line %0d byte %0d is %h, expected %h of %s", s.queue, s.line, i, seen, m.data_byte(k), m.name()));
            return;
          end
        end
      end
    endfunction

    function string tail_history(QueueState qs, int first, int last);
      string text = "; tail updates before and in the window:";
      for (int i = (first > 2 ? first - 2 : 0); i <= last + 2 && i < qs.tails.size(); i++)
        text = {text, $sformatf(" %0d:%h-%h", qs.tails[i].cycle, qs.tails[i].start, qs.tails[i].finish)};
      return text;
    endfunction

    // A snoop is judged once the queue's next tail update after its window is seen, or the queue has gone quiet.
    function bit snoop_ready(Snoop s, longint cycle);
      QueueState qs = queues[s.queue];
      if (cycle < s.response_cycle + SNOOP_WINDOW) return 0;
      return qs.tails[qs.tails.size() - 1].cycle > s.response_cycle + SNOOP_WINDOW || cycle > s.response_cycle + 4000;
    endfunction

    function void tick(longint cycle);
      if (cycle % 256 == 0) settle_old_drops(cycle);
      for (int i = 0; i < answered.size(); i++) begin
        if (snoop_ready(answered[i], cycle)) begin
          judge_snoop(answered[i]);
          answered.delete(i);
          i--;
        end
      end
      if (!in_core_reset && open_messages() > 0 && cycle - last_progress_cycle > progress_limit)
        fail($sformatf("no tail update for %0d cycles while %0d messages wait%s", cycle - last_progress_cycle, open_messages(), waiting_messages()));
      if (open_messages() == 0) last_progress_cycle = cycle;
    endfunction

    // headers the port's framer read since the last core reset: those granted or dropped
    function int headers_read(int port);
      int count = 0;
      for (int i = first_after_core_reset; i < messages.size(); i++)
        if (messages[i].port == port && (messages[i].fate == GRANTED || messages[i].fate == DROPPED)) count++;
      return count;
    endfunction

    function int open_messages();
      int count = 0;
      for (int p = 0; p < PORTS; p++)
        for (int i = first_open[p]; i < by_port[p].size(); i++)
          if (by_port[p][i].fate == PENDING && by_port[p][i].can_grant && !by_port[p][i].can_drop && !by_port[p][i].can_lose) count++;
      return count;
    endfunction

    // Every message that must reach its queue has, and every line written was a message's.
    function void final_check();
      while (answered.size() > 0) judge_snoop(answered.pop_front());
      if (snoops.size() > 0) fail($sformatf("%0d snoops never answered", snoops.size()));
      for (int p = 0; p < PORTS; p++) begin
        for (int i = first_open[p]; i < by_port[p].size(); i++) begin
          Message m = by_port[p][i];
          if (m.fate != PENDING) continue;
          if (m.can_drop || m.can_lose) settle(m);
          else fail($sformatf("%s never reached its queue", m.name()));
        end
        advance(p);
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (queues[q].written.size() > 0)
          fail($sformatf("queue %0d: %0d lines written that no tail update covers", q, queues[q].written.size()));
        foreach (queues[q].extents[i]) begin
          Message m = queues[q].extents[i].message;
          if (m.aborted && m.first_zero_flit <= m.last_true_flit) fail($sformatf("%s: zero flits before data flits", m.name()));
        end
      end
    endfunction
  endclass

  Scoreboard board;

endpackage
