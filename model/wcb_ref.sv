package wcb_ref;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [33:0] line_address_t;

  // Versions are packed and the byte loops work on local copies, so that an
  // image costs one access each way. The simulator counts a reference at
  // every access to a member of a class handle.
  typedef bit [63:0][31:0] byte_versions_t;

  class line_image;
    logic [511:0] data;
    byte_versions_t version;

    function new();
      data = '0;
      version = '0;
    endfunction

    function line_image copy();
      line_image result = new();
      result.data = data;
      result.version = version;
      return result;
    endfunction
  endclass

  class store_record;
    int unsigned version;
    logic [63:0] enables;
    logic [511:0] data;
  endclass

  class line_state;
    line_image host;
    line_image back;
    store_record stores [$];
    int unsigned generated;

    function new();
      host = new();
      back = new();
      generated = 0;
    endfunction
  endclass

  class probe_record;
    line_address_t address;
    logic [7:0] tag;
    longint accept_cycle;
    line_image view;
    bit quiet;
    bit east_busy;
    logic hit;
    logic [63:0] mask;
    int return_limit;
  endclass

  class miss_event;
    line_address_t address;
    logic [7:0] tag;
    longint offer_cycle;
    longint leave_cycle;
    byte_versions_t back_version;
  endclass

  line_state lines [line_address_t];
  bit stored_since_reset [line_address_t];
  int unsigned store_version = 0;
  int unsigned reset_fence = 0;
  longint cycle = 0;
  int error_count = 0;
  int error_print_limit = 40;

  // sector tracking
  int header_next = 0;
  line_address_t header_slots [$];
  line_address_t sector_lines [$];
  int sectors_seen = 0;
  int beats_by_kind [4] = '{0, 0, 0, 0};

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("mismatch at cycle %0d: %s", cycle, message);
    if (error_count == error_print_limit + 1)
      $display("further mismatches are counted but not printed");
  endfunction

  // xorshift64*, so that every simulator draws the same stimulus
  class random_source;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function logic [63:0] partial_mask();
      logic [63:0] mask;
      mask = {next(), next()} & {next(), next()};
      if (mask == '0)
        mask[below(64)] = 1'b1;
      if (mask == '1)
        mask[below(64)] = 1'b0;
      return mask;
    endfunction
  endclass

  function automatic line_state line_of(line_address_t address);
    if (!lines.exists(address))
      lines[address] = new();
    return lines[address];
  endfunction

  // successive stores to one line differ in every byte for 256 stores, so a
  // byte value on the east port names the store that wrote it
  function automatic logic [511:0] store_pattern(line_address_t address);
    line_state line;
    logic [511:0] data;
    logic [7:0] salt;
    int unsigned count;
    line = line_of(address);
    line.generated++;
    count = line.generated;
    salt = address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24] ^ {6'd0, address[33:32]};
    for (int b = 0; b < 64; b++)
      data[8*b +: 8] = 8'(count * 37 + b * 11) ^ salt;
    return data;
  endfunction

  function automatic void apply_store(line_address_t address, logic [63:0] enables, logic [511:0] data);
    line_state line;
    line_image host;
    store_record record;
    logic [511:0] host_data;
    byte_versions_t host_version;
    store_version++;
    if (enables == '0)
      return;
    line = line_of(address);
    stored_since_reset[address] = 1'b1;
    record = new();
    record.version = store_version;
    record.enables = enables;
    record.data = data;
    line.stores.push_back(record);
    host = line.host;
    host_data = host.data;
    host_version = host.version;
    for (int b = 0; b < 64; b++)
      if (enables[b]) begin
        host_data[8*b +: 8] = data[8*b +: 8];
        host_version[b] = store_version;
      end
    host.data = host_data;
    host.version = host_version;
  endfunction

  function automatic line_image view_of(line_address_t address);
    line_image blank;
    if (lines.exists(address))
      return lines[address].host.copy();
    blank = new();
    return blank;
  endfunction

  function automatic void back_versions(line_address_t address, output byte_versions_t version);
    if (!lines.exists(address)) begin
      version = '0;
      return;
    end
    version = lines[address].back.version;
  endfunction

  function automatic bit back_holds(line_address_t address, logic [63:0] mask);
    if (!lines.exists(address))
      return 1'b0;
    for (int b = 0; b < 64; b++)
      if (mask[b] && lines[address].back.version[b] != lines[address].host.version[b])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string writer_of(line_address_t address, int b, logic [7:0] value);
    string stores_found;
    stores_found = "";
    if (lines.exists(address))
      foreach (lines[address].stores[i])
        if (lines[address].stores[i].enables[b] && lines[address].stores[i].data[8*b +: 8] === value)
          stores_found = {stores_found, $sformatf(" %0d", lines[address].stores[i].version)};
    if (stores_found == "")
      return "written by no store";
    return {"written by store", stores_found};
  endfunction

  // a waiting probe may read the line after younger stores have landed, so a
  // byte may also come from a store accepted after the probe
  function automatic logic newer_store_wrote(probe_record probe, int b, logic [7:0] value);
    if (!lines.exists(probe.address))
      return 1'b0;
    foreach (lines[probe.address].stores[i])
      if (lines[probe.address].stores[i].enables[b] && lines[probe.address].stores[i].version > probe.view.version[b]
          && lines[probe.address].stores[i].data[8*b +: 8] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_return(probe_record probe, logic hit, logic [63:0] mask, logic [511:0] data);
    string where;
    where = $sformatf("probe of line %h (tag %0d, accepted at cycle %0d)", probe.address, probe.tag, probe.accept_cycle);
    if (!hit && mask != '0)
      fail($sformatf("%s: pr_mask %h with pr_hit low", where, mask));
    if (hit && mask == '0)
      fail($sformatf("%s: pr_hit high with an empty pr_mask", where));
    for (int b = 0; b < 64; b++) begin
      if (mask[b]) begin
        if (probe.view.version[b] == 0 && !newer_store_wrote(probe, b, data[8*b +: 8])) begin
          fail($sformatf("%s: byte %0d is under pr_mask but no store wrote %h there", where, b, data[8*b +: 8]));
          break;
        end
        if (data[8*b +: 8] !== probe.view.data[8*b +: 8] && !newer_store_wrote(probe, b, data[8*b +: 8])) begin
          fail($sformatf("%s: byte %0d is %h (%s), expected %h from store %0d", where, b,
                         data[8*b +: 8], writer_of(probe.address, b, data[8*b +: 8]),
                         probe.view.data[8*b +: 8], probe.view.version[b]));
          break;
        end
      end else if (data[8*b +: 8] !== 8'h00) begin
        fail($sformatf("%s: byte %0d outside pr_mask is %h, not zero", where, b, data[8*b +: 8]));
        break;
      end
    end
  endfunction

  // the back end must already hold every byte that the return left out, at
  // least as new as the probe saw it
  function automatic void check_miss(probe_record probe, miss_event request);
    for (int b = 0; b < 64; b++)
      if (!probe.mask[b] && request.back_version[b] < probe.view.version[b]) begin
        fail($sformatf("miss request for line %h (tag %0d) left at cycle %0d while the back end held store %0d of byte %0d, and the probe saw store %0d",
                       probe.address, probe.tag, request.leave_cycle, request.back_version[b], b, probe.view.version[b]));
        return;
      end
  endfunction

  function automatic void apply_line(line_address_t address, logic [63:0] mask, logic [511:0] data, string label);
    line_state line;
    line_image host;
    line_image back;
    byte_versions_t host_version;
    byte_versions_t back_version;
    logic [511:0] back_data;
    logic [511:0] lanes;
    bit newest;
    int unsigned found;
    if (mask == '0)
      return;
    if (!lines.exists(address)) begin
      fail($sformatf("%s beat for line %h, which was never stored", label, address));
      return;
    end
    line = lines[address];
    host = line.host;
    back = line.back;
    host_version = host.version;

    // Within 256 stores to a line no two agree in any byte, so a beat that
    // carries the host image under its mask holds the newest store of each
    // of those bytes.
    newest = line.generated <= 256;
    for (int b = 0; b < 64; b++) begin
      lanes[8*b +: 8] = {8{mask[b]}};
      if (mask[b] && host_version[b] == 0)
        newest = 1'b0;
    end
    if (newest && ((data ^ host.data) & lanes) == '0) begin
      back_version = back.version;
      back.data = (back.data & ~lanes) | (data & lanes);
      for (int b = 0; b < 64; b++)
        if (mask[b])
          back_version[b] = host_version[b];
      back.version = back_version;
      return;
    end

    back_data = back.data;
    back_version = back.version;
    for (int b = 0; b < 64; b++) begin
      if (!mask[b])
        continue;
      found = 0;
      // stores are kept in acceptance order and a beat seldom lags far behind
      // the host, so the search runs back from the newest store and keeps the
      // oldest match
      for (int i = line.stores.size() - 1; i >= 0; i--) begin
        store_record record = line.stores[i];
        if (record.version < back_version[b])
          break;
        if (!record.enables[b])
          continue;
        if (record.version <= reset_fence && record.version != back_version[b])
          continue;
        if (record.data[8*b +: 8] === data[8*b +: 8])
          found = record.version;
      end
      if (found == 0) begin
        int unsigned older;
        older = 0;
        foreach (line.stores[i])
          if (line.stores[i].enables[b] && line.stores[i].version < back_version[b]
              && line.stores[i].data[8*b +: 8] === data[8*b +: 8])
            older = line.stores[i].version;
        if (older != 0)
          fail($sformatf("%s beat for line %h: byte %0d is %h from store %0d, older than store %0d that the back end already holds, so the line went back",
                         label, address, b, data[8*b +: 8], older, back_version[b]));
        else
          fail($sformatf("%s beat for line %h: byte %0d is %h, which no store at or after store %0d wrote",
                         label, address, b, data[8*b +: 8], back_version[b]));
        break;
      end
      back_data[8*b +: 8] = data[8*b +: 8];
      back_version[b] = found;
    end
    back.data = back_data;
    back.version = back_version;
  endfunction

  function automatic void east_beat(logic [1:0] kind, line_address_t address, logic [63:0] mask, logic [511:0] data);
    beats_by_kind[kind]++;
    case (kind)
      2'd0: begin
        apply_line(address, mask, data, "single line");
      end
      2'd1: begin
        if (sector_lines.size() != 0)
          fail($sformatf("sector header beat while %0d line beats of the last sector are still due", sector_lines.size()));
        if (address !== 34'(header_next))
          fail($sformatf("sector header beat %0d where beat %0d was due", address, header_next));
        if (mask !== '1)
          fail($sformatf("sector header beat with mask %h", mask));
        for (int slot = 0; slot < 8; slot++) begin
          logic [63:0] entry;
          entry = data[64*slot +: 64];
          if (entry[62:34] != '0)
            fail($sformatf("sector header entry %0d has bits 62:34 set (%h)", 8 * header_next + slot, entry));
          if (entry[63])
            header_slots.push_back(entry[33:0]);
        end
        header_next++;
        if (header_next == 8) begin
          sector_lines = header_slots;
          header_slots.delete();
          header_next = 0;
          sectors_seen++;
        end
      end
      2'd2: begin
        if (mask !== '1)
          fail($sformatf("sector line beat for line %h with mask %h", address, mask));
        if (header_next != 0 || sector_lines.size() == 0)
          fail($sformatf("sector line beat for line %h that no complete header announced", address));
        else if (sector_lines[0] !== address)
          fail($sformatf("sector line beat for line %h where the header's next filled slot holds line %h", address, sector_lines[0]));
        if (sector_lines.size() != 0)
          void'(sector_lines.pop_front());
        apply_line(address, mask, data, "sector line");
      end
      2'd3: begin
        if (mask !== '1)
          fail($sformatf("demoted line beat for line %h with mask %h", address, mask));
        apply_line(address, mask, data, "demoted line");
      end
    endcase
  endfunction

  function automatic bit sector_idle();
    return header_next == 0 && sector_lines.size() == 0;
  endfunction

  // core reset drops every buffered byte, so the block's view falls back to
  // what the back end already holds, and stores from before the reset may
  // never appear on the east port again
  function automatic void core_reset();
    foreach (stored_since_reset[address])
      lines[address].host = lines[address].back.copy();
    stored_since_reset.delete();
    reset_fence = store_version;
    header_next = 0;
    header_slots.delete();
    sector_lines.delete();
  endfunction

  function automatic int compare_images();
    int bytes_checked;
    bytes_checked = 0;
    foreach (lines[address]) begin
      line_state line;
      logic [511:0] host_data;
      logic [511:0] back_data;
      byte_versions_t host_version;
      byte_versions_t back_version;
      line = lines[address];
      host_data = line.host.data;
      back_data = line.back.data;
      host_version = line.host.version;
      back_version = line.back.version;
      for (int b = 0; b < 64; b++) begin
        if (host_version[b] == 0)
          continue;
        bytes_checked++;
        if (back_version[b] == 0 || back_data[8*b +: 8] !== host_data[8*b +: 8]) begin
          fail($sformatf("line %h byte %0d: back end holds %h (store %0d), host stored %h (store %0d)",
                         address, b, back_data[8*b +: 8], back_version[b], host_data[8*b +: 8], host_version[b]));
          break;
        end
      end
    end
    return bytes_checked;
  endfunction

endpackage
