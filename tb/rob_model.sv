// ----------------------------------------------------------------------------
// rob_model.sv : reference model and scoreboard of the reorder buffer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package rob_model_pkg;

  localparam int NUM_TAGS    = 1024;
  localparam int NUM_BANKS   = 4;
  localparam int MAX_DOMAINS = 64;

  // ORDER_CTRL word offset and its one field
  localparam logic [5:0] ORDER_CTRL_WORD  = 6'h0E;
  localparam int         FORCE_STRICT_BIT = 24;

  // Expected host line of one tag
  typedef struct {
    logic [15:0]  host_id;
    logic [5:0]   domain;
    logic         relaxed;
    logic [511:0] data;
    logic         poison;
    logic         error;
    logic [6:0]   length;
    logic [1:0]   link;
    logic [3:0]   check_beats;
    bit           check_length;
    bit           check_context;
    bit           fails_domain;
  } line_t;

  // Value of FORCE_STRICT from the edge after the one given
  typedef struct {
    longint edge_number;
    bit     value;
    bit     cleared;
  } order_change_t;

  class rob_model;

    int     num_domains;
    int     errors;
    int     max_reports;

    bit     outstanding [NUM_TAGS];
    bit     sent [NUM_TAGS];
    line_t  line [NUM_TAGS];
    longint sent_edge [NUM_TAGS];
    longint delivered_edge [NUM_TAGS];
    longint issue_edge [NUM_TAGS];
    int     strict_queue [MAX_DOMAINS][$];
    bit     domain_failed [MAX_DOMAINS];

    order_change_t order_changes [$];
    int            forced_count;
    int            overtake_count;

    // Data of the last discarded completion of each tag
    logic [511:0] discarded_data [NUM_TAGS];
    bit           discarded_valid [NUM_TAGS];

    int     outstanding_count;
    int     stuck_count;
    int     spurious_count;
    int     duplicate_count;
    int     bank_outstanding [NUM_BANKS];
    longint delivered_count;
    longint last_latency;

    function new();
      num_domains    = 32;
      errors         = 0;
      max_reports    = 20;
      forced_count   = 0;
      overtake_count = 0;
      clear();
    endfunction

    function void report(longint edge_number, string message);
      errors++;
      if (errors <= max_reports)
        $display("ERROR edge %0d: %s", edge_number, message);
    endfunction

    // Block reset: every tag free, no line pending
    function void clear();
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        outstanding[tag]     = 1'b0;
        sent[tag]            = 1'b0;
        discarded_valid[tag] = 1'b0;
      end
      for (int domain = 0; domain < MAX_DOMAINS; domain++) begin
        strict_queue[domain].delete();
        domain_failed[domain] = 1'b0;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++)
        bank_outstanding[bank] = 0;
      outstanding_count = 0;
      stuck_count       = 0;
      order_changes.delete();
      clear_discards();
    endfunction

    function void clear_discards();
      spurious_count  = 0;
      duplicate_count = 0;
    endfunction

    function int ordering_domain(logic [5:0] domain);
      return int'(domain) & (num_domains - 1);
    endfunction

    function int live_count();
      return outstanding_count - stuck_count;
    endfunction

    // ORDER_CTRL
    // A handshake at an edge takes the field as it was before that edge,
    // and so does the read data of a transfer whose data phase ends there.
    function bit force_strict_at(longint edge_number);
      for (int index = order_changes.size() - 1; index >= 0; index--)
        if (order_changes[index].edge_number < edge_number)
          return order_changes[index].value;
      return 1'b0;
    endfunction

    function logic [31:0] order_ctrl_read(longint edge_number);
      logic [31:0] value;
      value                   = 32'h0;
      value[FORCE_STRICT_BIT] = force_strict_at(edge_number);
      return value;
    endfunction

    // A clear by test_mode at the edge of a write wins, whichever the bench
    // reports first.
    function void register_write(longint edge_number, logic [31:0] addr, logic [31:0] data);
      order_change_t change;
      if (addr[7:2] != ORDER_CTRL_WORD)
        return;
      if (order_changes.size() > 0 && order_changes[$].edge_number == edge_number
          && order_changes[$].cleared)
        return;
      change.edge_number = edge_number;
      change.value       = data[FORCE_STRICT_BIT];
      change.cleared     = 1'b0;
      order_changes.push_back(change);
    endfunction

    function void clear_force_strict(longint edge_number);
      order_change_t change;
      change.edge_number = edge_number;
      change.value       = 1'b0;
      change.cleared     = 1'b1;
      order_changes.push_back(change);
    endfunction

    // Issue handshake, with the relaxed flag as requested
    function void issue(longint edge_number, int tag, logic [15:0] host_id,
                        logic [5:0] domain, logic relaxed);
      int order;

      if (outstanding[tag])
        report(edge_number, $sformatf("tag %0d issued while its line is undelivered", tag));
      outstanding[tag]        = 1'b1;
      sent[tag]               = 1'b0;
      line[tag].host_id       = host_id;
      line[tag].domain        = domain;
      line[tag].relaxed       = relaxed && !force_strict_at(edge_number);
      line[tag].check_context = 1'b1;
      line[tag].fails_domain  = 1'b0;
      issue_edge[tag]         = edge_number;
      outstanding_count++;
      bank_outstanding[tag / 256]++;
      if (relaxed && !line[tag].relaxed)
        forced_count++;

      order = ordering_domain(domain);
      if (!line[tag].relaxed) begin
        strict_queue[order].push_back(tag);
        if (domain_failed[order])
          stuck_count++;
      end
    endfunction

    // Completion handed to a link, clean
    function void expect_line(int tag, logic [511:0] data, logic poison,
                              logic [6:0] length, logic [1:0] link);
      line[tag].data         = data;
      line[tag].poison       = poison;
      line[tag].length       = length;
      line[tag].link         = link;
      line[tag].error        = 1'b0;
      line[tag].check_beats  = 4'hF;
      line[tag].check_length = 1'b1;
    endfunction

    // Line that the block must flag, with some beats or the length unspecified
    function void expect_fault(int tag, logic poison, logic [3:0] check_beats, bit check_length);
      line[tag].error        = 1'b1;
      line[tag].poison       = poison;
      line[tag].check_beats  = check_beats;
      line[tag].check_length = check_length;
    endfunction

    // Tag context entry corrupted: the domain stops after this line
    function void expect_context_fault(int tag);
      line[tag].error         = 1'b1;
      line[tag].check_context = 1'b0;
      line[tag].fails_domain  = 1'b1;
    endfunction

    // Completion discarded at its bank write. It is a duplicate only while
    // the first line of its tag is written and not retired. A completion for
    // a free tag is spurious, and so is one that held its slot when the tag
    // was issued or retired, even if the tag is issued again before the
    // write: one whose four beats are all accepted while the tag's line
    // waits at the host port is never the line of the tag's next request.
    // Only a completion whose first beat is accepted after the issue
    // handshake belongs to that request. The bench states whether the tag
    // was retired, as only the line on the host port shows it.
    function bit discard(int tag, bit retired);
      if (outstanding[tag] && sent[tag] && !retired) begin
        duplicate_count++;
        return 1'b1;
      end
      spurious_count++;
      return 1'b0;
    endfunction

    // Discarded completion whose data no later line of the tag may carry
    function bit discard_line(int tag, bit retired, logic [511:0] data);
      discarded_data[tag]  = data;
      discarded_valid[tag] = 1'b1;
      return discard(tag, retired);
    endfunction

    function void mark_sent(longint edge_number, int tag);
      sent[tag]      = 1'b1;
      sent_edge[tag] = edge_number;
    endfunction

    // Host line handshake
    function void deliver(longint edge_number, int tag, logic [511:0] data,
                          logic [15:0] host_id, logic [5:0] domain, logic poison,
                          logic error, logic [6:0] length);
      int order;
      int position;

      if (!outstanding[tag]) begin
        report(edge_number, $sformatf("line for tag %0d, which is not outstanding", tag));
        return;
      end
      if (!sent[tag])
        report(edge_number, $sformatf("line for tag %0d before its completion was accepted", tag));

      // Order within the domain
      order = ordering_domain(line[tag].domain);
      if (line[tag].relaxed && strict_queue[order].size() > 0
          && issue_edge[strict_queue[order][0]] < issue_edge[tag])
        overtake_count++;
      if (!line[tag].relaxed) begin
        if (domain_failed[order])
          report(edge_number, $sformatf("tag %0d delivered from stopped domain %0d", tag, order));
        position = -1;
        for (int index = 0; index < strict_queue[order].size(); index++)
          if (strict_queue[order][index] == tag && position < 0)
            position = index;
        if (position != 0)
          report(edge_number, $sformatf("order: domain %0d expected tag %0d, got tag %0d",
                                        order, strict_queue[order][0], tag));
        if (position >= 0)
          strict_queue[order].delete(position);
      end

      if (discarded_valid[tag] && data === discarded_data[tag])
        report(edge_number, $sformatf("tag %0d delivered with the data of a discarded completion (host_id %h, domain %0d, length %0d)",
                                      tag, host_id, domain, length));

      // Fields
      if (line[tag].check_context) begin
        if (host_id !== line[tag].host_id)
          report(edge_number, $sformatf("tag %0d host_id %h, expected %h", tag, host_id, line[tag].host_id));
        if (domain !== line[tag].domain)
          report(edge_number, $sformatf("tag %0d domain %0d, expected %0d", tag, domain, line[tag].domain));
      end
      for (int beat = 0; beat < 4; beat++)
        if (line[tag].check_beats[beat] && data[128*beat +: 128] !== line[tag].data[128*beat +: 128])
          report(edge_number, $sformatf("tag %0d beat %0d data %h, expected %h", tag, beat,
                                        data[128*beat +: 128], line[tag].data[128*beat +: 128]));
      if (line[tag].check_length && length !== line[tag].length)
        report(edge_number, $sformatf("tag %0d length %0d, expected %0d", tag, length, line[tag].length));
      if (poison !== line[tag].poison)
        report(edge_number, $sformatf("tag %0d poison %b, expected %b", tag, poison, line[tag].poison));
      if (error !== line[tag].error)
        report(edge_number, $sformatf("tag %0d error %b, expected %b", tag, error, line[tag].error));

      if (line[tag].fails_domain && !line[tag].relaxed) begin
        domain_failed[order] = 1'b1;
        stuck_count += strict_queue[order].size();
      end

      outstanding[tag] = 1'b0;
      outstanding_count--;
      bank_outstanding[tag / 256]--;
      delivered_count++;
      delivered_edge[tag] = edge_number;
      last_latency = edge_number - sent_edge[tag];
    endfunction

  endclass

endpackage
