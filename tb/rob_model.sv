// ----------------------------------------------------------------------------
// rob_model.sv : reference model and scoreboard of the reorder buffer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package rob_model_pkg;

  localparam int NUM_TAGS    = 1024;
  localparam int NUM_BANKS   = 4;
  localparam int MAX_DOMAINS = 64;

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

  class rob_model;

    int     num_domains;
    int     errors;
    int     max_reports;

    bit     outstanding [NUM_TAGS];
    bit     sent [NUM_TAGS];
    line_t  line [NUM_TAGS];
    longint sent_edge [NUM_TAGS];
    longint delivered_edge [NUM_TAGS];
    int     strict_queue [MAX_DOMAINS][$];
    bit     domain_failed [MAX_DOMAINS];

    int     outstanding_count;
    int     stuck_count;
    int     bank_outstanding [NUM_BANKS];
    longint delivered_count;
    longint last_latency;

    function new();
      num_domains = 32;
      errors      = 0;
      max_reports = 20;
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
        outstanding[tag] = 1'b0;
        sent[tag]        = 1'b0;
      end
      for (int domain = 0; domain < MAX_DOMAINS; domain++) begin
        strict_queue[domain].delete();
        domain_failed[domain] = 1'b0;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++)
        bank_outstanding[bank] = 0;
      outstanding_count = 0;
      stuck_count       = 0;
    endfunction

    function int ordering_domain(logic [5:0] domain);
      return int'(domain) & (num_domains - 1);
    endfunction

    function int live_count();
      return outstanding_count - stuck_count;
    endfunction

    // Issue handshake
    function void issue(longint edge_number, int tag, logic [15:0] host_id,
                        logic [5:0] domain, logic relaxed);
      int order;

      if (outstanding[tag])
        report(edge_number, $sformatf("tag %0d issued while its line is undelivered", tag));
      outstanding[tag]        = 1'b1;
      sent[tag]               = 1'b0;
      line[tag].host_id       = host_id;
      line[tag].domain        = domain;
      line[tag].relaxed       = relaxed;
      line[tag].check_context = 1'b1;
      line[tag].fails_domain  = 1'b0;
      outstanding_count++;
      bank_outstanding[tag / 256]++;

      order = ordering_domain(domain);
      if (!relaxed) begin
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
