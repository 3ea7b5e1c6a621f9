package wcg_ref_pkg;

  import wcg_pkg::*;

  localparam logic [27:0] CONFIG_PAGE = 28'hFFFFFFF;
  localparam int COUNT_END = 63;
  localparam logic [6:0] MESH_POOL_REGISTER = 7'h45;
  localparam int MESH_POOL_RESET = 8;

  // A store can wait behind about ten beats (skid buffer, distribution and edge registers, input
  // queue) between acceptance and lookup, each held for a few cycles by a blocked miss. Its lookup
  // can therefore come this much later after its acceptance than in a quiet gateway, and a test
  // that holds the lookups longer sets a wider spread of its own.
  localparam int LOOKUP_SPREAD = 128;

  typedef logic [33:0] line_address_t;
  typedef logic [511:0] line_data_t;
  typedef logic [63:0] line_mask_t;

  typedef struct {
    logic [7:0] dest;
    logic [15:0] tag;
    int count;
    line_address_t address;
    line_mask_t mask;
    logic [31:0] bitmap;
    line_data_t data;
    int lane;
  } record_t;

  // a line of a watched slice as the victim check replays it, with the acceptance cycles between
  // which the lookup of its last store fell
  typedef struct {
    line_address_t address;
    int last_low;
    int last_high;
    line_mask_t written;
    line_data_t data;
    bit closing;
  } open_line_t;

  // a store or flush of a watched slice, in port order
  typedef struct {
    bit flush;
    line_address_t address;
    line_mask_t written;
    line_data_t data;
    int cycle;
    int spread;
    int period;
    int age_limit;
    int fill_limit;
  } slice_event_t;

  function automatic int popcount64(line_mask_t value);
    int total = 0;
    for (int i = 0; i < 64; i++)
      total += int'(value[i]);
    return total;
  endfunction

  function automatic logic [63:0] store_key(logic [7:0] dest, line_address_t address);
    return {22'd0, dest, address};
  endfunction

  function automatic logic [39:0] config_address(int index);
    return {CONFIG_PAGE, 7'(index), 5'd0};
  endfunction

  // line bytes of one beat
  function automatic line_mask_t beat_line_mask(logic [39:0] address, logic [31:0] mask);
    line_mask_t result = '0;
    if (address[5])
      result[63:32] = mask;
    else
      result[31:0] = mask;
    return result;
  endfunction

  function automatic line_data_t beat_line_data(logic [39:0] address, logic [255:0] data);
    line_data_t result = '0;
    if (address[5])
      result[511:256] = data;
    else
      result[255:0] = data;
    return result;
  endfunction

  function automatic line_data_t mask_bytes(line_data_t data, line_mask_t mask);
    line_data_t result = data;
    for (int j = 0; j < 64; j++)
      if (!mask[j])
        result[8*j +: 8] = 8'h00;
    return result;
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old_data, line_data_t new_data, line_mask_t mask);
    line_data_t result = old_data;
    for (int j = 0; j < 64; j++)
      if (mask[j])
        result[8*j +: 8] = new_data[8*j +: 8];
    return result;
  endfunction

  // record lanes of a line as the gateway must send it
  function automatic void encode_record(input logic [7:0] dest, input logic [15:0] tag,
                                        input line_address_t address, input line_mask_t mask,
                                        input line_data_t data, output logic [15:0] lanes [42],
                                        output int length);
    logic [127:0] header;
    logic [31:0] bitmap;
    int count = 0;
    for (int i = 0; i < 42; i++)
      lanes[i] = '1;
    for (int i = 0; i < 32; i++) begin
      bitmap[i] = (data[16*i +: 16] != 16'h0000);
      if (bitmap[i]) begin
        lanes[10 + count] = data[16*i +: 16];
        count++;
      end
    end
    header = {mask, address, 6'(count), tag, dest};
    for (int m = 0; m < 8; m++)
      lanes[m] = header[16*m +: 16];
    lanes[8] = bitmap[15:0];
    lanes[9] = bitmap[31:16];
    length = 10 + count;
  endfunction

  class wcg_ref_model;

    // configuration registers
    logic [7:0] dest_map [64];
    logic [5:0] map_shift;
    logic [5:0] age_limit;
    logic [15:0] tick_period;
    logic [6:0] fill_limit;
    logic [3:0] mesh_pool;

    // lines that may still be open, for their destination
    bit line_open [line_address_t];
    logic [7:0] line_dest [line_address_t];
    line_mask_t line_written [line_address_t];

    // expected contents per destination and line
    line_data_t expect_data [logic [63:0]];
    line_mask_t expect_mask [logic [63:0]];
    line_mask_t address_mask [line_address_t];
    bit [255:0] address_dests [line_address_t];

    // receiver side
    line_data_t receive_data [logic [63:0]];
    line_mask_t receive_mask [logic [63:0]];
    int receive_records [line_address_t];
    int receive_first_cycle [line_address_t];
    int receive_last_cycle [line_address_t];
    logic [15:0] next_tag [256];
    record_t records [$];
    record_t arrivals [$];

    // victim check, a replay of each watched slice in port order
    bit watched [4];
    int lookup_spread;
    slice_event_t slice_events [4][$];
    open_line_t slice_lines [4][$];
    record_t slice_records [4][$];
    int unsigned victims_checked;

    int unsigned stores_accepted;
    int unsigned configs_accepted;
    int unsigned flushes_accepted;
    int unsigned records_received;
    int unsigned packets_received;
    int unsigned flits_received;

    function new();
      foreach (watched[s])
        watched[s] = 1'b0;
      lookup_spread = LOOKUP_SPREAD;
      victims_checked = 0;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 64; i++)
        dest_map[i] = 8'(i);
      map_shift = 6'(RESET_MAP_SHIFT);
      age_limit = 6'(RESET_AGE_LIMIT);
      tick_period = 16'(RESET_TICK_PERIOD);
      fill_limit = 7'(RESET_FILL_LIMIT);
      mesh_pool = 4'(MESH_POOL_RESET);
      line_open.delete();
      line_dest.delete();
      line_written.delete();
      expect_data.delete();
      expect_mask.delete();
      address_mask.delete();
      address_dests.delete();
      receive_data.delete();
      receive_mask.delete();
      receive_records.delete();
      receive_first_cycle.delete();
      receive_last_cycle.delete();
      for (int i = 0; i < 256; i++)
        next_tag[i] = '0;
      records.delete();
      arrivals.delete();
      for (int s = 0; s < 4; s++)
        clear_slice(s);
    endfunction

    function bit is_config(logic [39:0] address);
      return address[39:12] == CONFIG_PAGE;
    endfunction

    function logic [7:0] map_dest(logic [39:0] address);
      logic [39:0] shifted = address >> map_shift;
      return dest_map[shifted[5:0]];
    endfunction

    // configuration write
    function void write_config(int index, logic [63:0] value, logic [7:0] mask);
      logic [63:0] old_value;
      logic [63:0] new_value;
      case (index)
        REG_MAP_SHIFT: old_value = 64'(map_shift);
        REG_AGE_LIMIT: old_value = 64'(age_limit);
        REG_TICK_PERIOD: old_value = 64'(tick_period);
        REG_FILL_LIMIT: old_value = 64'(fill_limit);
        MESH_POOL_REGISTER: old_value = 64'(mesh_pool);
        default: old_value = (index < 64) ? 64'(dest_map[index]) : '0;
      endcase
      new_value = old_value;
      for (int b = 0; b < 8; b++)
        if (mask[b])
          new_value[8*b +: 8] = value[8*b +: 8];
      if (index < 64)
        dest_map[index] = new_value[7:0];
      else if (index == REG_MAP_SHIFT)
        map_shift = new_value[5:0];
      else if (index == REG_AGE_LIMIT)
        age_limit = new_value[5:0];
      else if (index == REG_TICK_PERIOD)
        tick_period = new_value[15:0];
      else if (index == REG_FILL_LIMIT)
        fill_limit = new_value[6:0];
      else if (index == REG_FLUSH && mask[0])
        flush();
      else if (index == MESH_POOL_REGISTER && new_value[3:0] != 4'd0)
        mesh_pool = new_value[3:0];
    endfunction

    function void flush();
      line_open.delete();
      for (int s = 0; s < 4; s++)
        if (watched[s]) begin
          slice_event_t step;
          step.flush = 1'b1;
          slice_events[s].push_back(step);
        end
      flushes_accepted++;
    endfunction

    function void clear_slice(int s);
      slice_events[s].delete();
      slice_lines[s].delete();
      slice_records[s].delete();
    endfunction

    // The check starts on an empty slice and then follows every store, flush and record of it.
    // Lines may leave only as victims or by a flush while it runs, so the test keeps ages below
    // AGE_LIMIT and byte counts below FILL_LIMIT.
    function void watch(int s);
      clear_slice(s);
      watched[s] = 1'b1;
    endfunction

    function string unwatch(int s);
      string problem = "";
      if (!watched[s])
        return "";
      if (slice_events[s].size() > 0)
        problem = $sformatf("slice %0d: %0d stores not yet placed", s, slice_events[s].size());
      else if (slice_lines[s].size() > 0)
        problem = $sformatf("slice %0d: line %09h never left", s, slice_lines[s][0].address);
      else if (slice_records[s].size() > 0)
        problem = $sformatf("slice %0d: record of line %09h left unplaced", s, slice_records[s][0].address);
      watched[s] = 1'b0;
      clear_slice(s);
      return problem;
    endfunction

    function int find_line(int s, line_address_t line, bit closing);
      foreach (slice_lines[s][i])
        if (slice_lines[s][i].address == line && slice_lines[s][i].closing == closing)
          return i;
      return -1;
    endfunction

    function string match_record(open_line_t line, record_t record);
      if (record.mask != line.written)
        return $sformatf("line %09h left with mask %016h, but the stores before it left wrote %016h",
                         line.address, record.mask, line.written);
      if (record.data != mask_bytes(line.data, line.written))
        return $sformatf("line %09h left with bytes other than the stores before it left", line.address);
      return "";
    endfunction

    // A line of greatest age must be taken, equal ages being free. Ticks are exactly a period apart,
    // so any span of a period holds one, and another line is surely older than the victim when its
    // last lookup came at least a period before the victim's. A victim that may have reached
    // AGE_LIMIT by the take may have left by age instead, and is not judged.
    function string take_victim(int s, slice_event_t miss);
      record_t record = slice_records[s].pop_front();
      int index = find_line(s, record.address, 1'b0);
      open_line_t victim;
      string problem;
      if (index < 0)
        return $sformatf("line %09h left slice %0d as a victim but was not open there", record.address, s);
      victim = slice_lines[s][index];
      problem = match_record(victim, record);
      slice_lines[s].delete(index);
      victims_checked++;
      if (problem != "" || miss.period == 0)
        return problem;
      if (miss.cycle + miss.spread - victim.last_low > (miss.age_limit - 1) * miss.period)
        return "";
      foreach (slice_lines[s][i])
        if (!slice_lines[s][i].closing && victim.last_low - slice_lines[s][i].last_high >= miss.period)
          return $sformatf("line %09h left as the victim while line %09h, last stored at least %0d cycles before it, was older",
                           victim.address, slice_lines[s][i].address, victim.last_low - slice_lines[s][i].last_high);
      return "";
    endfunction

    // Stores are placed in port order, which is the lookup order of one slice, and records of one
    // slice arrive in the order in which its lines left. A miss on a full slice waits for a closing
    // line to leave, or takes the next record as its victim.
    function string replay(int s);
      string problem = "";
      while (problem == "") begin
        slice_event_t step;
        int found;
        bit closing_left;

        if (slice_records[s].size() > 0) begin
          found = find_line(s, slice_records[s][0].address, 1'b1);
          if (found >= 0) begin
            problem = match_record(slice_lines[s][found], slice_records[s].pop_front());
            slice_lines[s].delete(found);
            continue;
          end
        end
        if (slice_events[s].size() == 0)
          break;
        step = slice_events[s][0];

        if (step.flush) begin
          foreach (slice_lines[s][i])
            slice_lines[s][i].closing = 1'b1;
          void'(slice_events[s].pop_front());
          continue;
        end

        found = find_line(s, step.address, 1'b0);
        if (found < 0 && slice_lines[s].size() >= LINE_ENTRIES) begin
          closing_left = 1'b0;
          foreach (slice_lines[s][i])
            if (slice_lines[s][i].closing)
              closing_left = 1'b1;
          if (closing_left || slice_records[s].size() == 0)
            break;
          problem = take_victim(s, step);
        end
        if (found < 0) begin
          open_line_t line;
          line.address = step.address;
          line.written = '0;
          line.data = '0;
          line.closing = 1'b0;
          slice_lines[s].push_back(line);
          found = slice_lines[s].size() - 1;
        end
        slice_lines[s][found].last_low = step.cycle;
        slice_lines[s][found].last_high = step.cycle + step.spread;
        slice_lines[s][found].data = merge_bytes(slice_lines[s][found].data, step.data, step.written);
        slice_lines[s][found].written |= step.written;
        if (problem == "" && popcount64(slice_lines[s][found].written) >= step.fill_limit)
          problem = $sformatf("line %09h reached FILL_LIMIT, which the victim check cannot follow", step.address);
        void'(slice_events[s].pop_front());
      end
      if (problem == "" && slice_records[s].size() > 0)
        problem = $sformatf("line %09h left slice %0d with no flush and no miss to take it", slice_records[s][0].address, s);
      if (problem != "") begin
        watched[s] = 1'b0;
        clear_slice(s);
        return $sformatf("victim check: %s", problem);
      end
      return "";
    endfunction

    // one beat taken at the store port
    function string accept(logic [39:0] address, logic [31:0] mask, logic [255:0] data, int cycle = 0);
      line_address_t line;
      line_mask_t written;
      line_data_t bytes;
      logic [7:0] dest;
      logic [63:0] key;
      if (is_config(address)) begin
        configs_accepted++;
        write_config(int'(address[11:5]), data[63:0], mask[7:0]);
        return "";
      end
      stores_accepted++;
      if (mask == '0)
        return "";
      line = address[39:6];
      written = beat_line_mask(address, mask);
      bytes = beat_line_data(address, data);

      // an open line keeps the destination it was opened with
      if (line_open.exists(line) && line_open[line]) begin
        dest = line_dest[line];
      end else begin
        dest = map_dest(address);
        line_open[line] = 1'b1;
        line_dest[line] = dest;
        line_written[line] = '0;
      end
      line_written[line] |= written;
      if (popcount64(line_written[line]) >= int'(fill_limit))
        line_open[line] = 1'b0;

      key = store_key(dest, line);
      if (!expect_mask.exists(key)) begin
        expect_mask[key] = '0;
        expect_data[key] = '0;
      end
      expect_data[key] = merge_bytes(expect_data[key], bytes, written);
      expect_mask[key] |= written;
      if (!address_mask.exists(line)) begin
        address_mask[line] = '0;
        address_dests[line] = '0;
      end
      address_mask[line] |= written;
      address_dests[line][dest] = 1'b1;
      address_dests[line][map_dest(address)] = 1'b1;

      if (watched[int'(line[1:0])]) begin
        slice_event_t step;
        step.flush = 1'b0;
        step.address = line;
        step.written = written;
        step.data = bytes;
        step.cycle = cycle;
        step.spread = lookup_spread;
        step.period = int'(tick_period);
        step.age_limit = int'(age_limit);
        step.fill_limit = int'(fill_limit);
        slice_events[int'(line[1:0])].push_back(step);
        return replay(int'(line[1:0]));
      end
      return "";
    endfunction

    // packet parse: lane stream, records of 10 + n lanes, padding of ones
    function string parse_packet(logic [255:0] flits [$]);
      logic [15:0] stream [$];
      int position = 0;
      int total;
      records.delete();
      if (flits.size() == 0 || flits.size() > MAX_PACKET_FLITS)
        return $sformatf("packet of %0d flits", flits.size());
      foreach (flits[f])
        for (int lane = 0; lane < FLIT_LANES; lane++)
          stream.push_back(flits[f][16*lane +: 16]);
      total = stream.size();
      while (1) begin
        record_t record;
        logic [127:0] header;
        int remaining = total - position;
        int count;
        int payload;
        if (remaining < 10)
          break;
        for (int m = 0; m < 8; m++)
          header[16*m +: 16] = stream[position + m];
        count = int'(header[29:24]);
        if (count == COUNT_END)
          break;
        if (count > 32)
          return $sformatf("record at lane %0d has count %0d", position, count);
        if (position + 10 + count > total)
          return $sformatf("record at lane %0d of %0d lanes runs past the packet end (%0d lanes)",
                           position, 10 + count, total);
        record.dest = header[7:0];
        record.tag = header[23:8];
        record.count = count;
        record.address = header[63:30];
        record.mask = header[127:64];
        record.bitmap = {stream[position + 9], stream[position + 8]};
        record.lane = position;
        record.data = '0;
        payload = 0;
        for (int i = 0; i < 32; i++) begin
          if (record.bitmap[i]) begin
            if (payload < count)
              record.data[16*i +: 16] = stream[position + 10 + payload];
            payload++;
          end
        end
        if (payload != count)
          return $sformatf("record at lane %0d: bitmap has %0d bits, count is %0d", position, payload, count);
        for (int k = 0; k < count; k++)
          if (stream[position + 10 + k] == 16'h0000)
            return $sformatf("record at lane %0d: payload lane %0d is a zero element", position, k);
        if (records.size() > 0 && record.dest != records[0].dest)
          return $sformatf("record at lane %0d has destination %0d in a packet to %0d",
                           position, record.dest, records[0].dest);
        records.push_back(record);
        position += 10 + count;
      end
      if (records.size() == 0)
        return "packet holds no record";
      for (int lane = position; lane < total; lane++)
        if (stream[lane] != 16'hFFFF)
          return $sformatf("padding lane %0d is %04h, not all ones", lane, stream[lane]);
      if (position <= FLIT_LANES * (flits.size() - 1))
        return $sformatf("records end at lane %0d, before the last flit of %0d", position, flits.size());
      if (flits[0][7:0] != records[0].dest)
        return "head flit destination differs from the first record";
      return "";
    endfunction

    // record checks against what was stored, then the receiver write
    function string take_record(record_t record, bit first, int cycle);
      logic [63:0] key;
      line_data_t outside;
      if (first) begin
        if (record.tag != next_tag[record.dest])
          return $sformatf("destination %0d tag %0d, expected %0d", record.dest, record.tag, next_tag[record.dest]);
        next_tag[record.dest] = next_tag[record.dest] + 16'd1;
      end else if (record.tag != '0) begin
        return $sformatf("later record of a packet has tag %0d", record.tag);
      end
      outside = mask_bytes(record.data, ~record.mask);
      if (outside != '0)
        return $sformatf("line %09h: bytes outside the written-byte mask are not zero", record.address);
      if (!address_mask.exists(record.address))
        return $sformatf("line %09h was never stored", record.address);
      if (record.mask == '0)
        return $sformatf("line %09h: record with an empty written-byte mask", record.address);
      if ((record.mask & ~address_mask[record.address]) != '0)
        return $sformatf("line %09h: mask %016h covers bytes never stored (%016h)",
                         record.address, record.mask, address_mask[record.address]);
      if (!address_dests[record.address][record.dest])
        return $sformatf("line %09h sent to destination %0d, which the map never gave it",
                         record.address, record.dest);
      key = store_key(record.dest, record.address);
      if (!receive_mask.exists(key)) begin
        receive_mask[key] = '0;
        receive_data[key] = '0;
      end
      receive_data[key] = merge_bytes(receive_data[key], record.data, record.mask);
      receive_mask[key] |= record.mask;
      if (!receive_records.exists(record.address)) begin
        receive_records[record.address] = 0;
        receive_first_cycle[record.address] = cycle;
      end
      receive_records[record.address]++;
      receive_last_cycle[record.address] = cycle;
      records_received++;
      arrivals.push_back(record);
      if (watched[int'(record.address[1:0])]) begin
        slice_records[int'(record.address[1:0])].push_back(record);
        return replay(int'(record.address[1:0]));
      end
      return "";
    endfunction

    function int records_of(line_address_t line);
      return receive_records.exists(line) ? receive_records[line] : 0;
    endfunction

    function int first_cycle_of(line_address_t line);
      return receive_first_cycle.exists(line) ? receive_first_cycle[line] : -1;
    endfunction

    // final comparison of the receiver with the merge of every store
    function string compare();
      foreach (expect_mask[key]) begin
        if (!receive_mask.exists(key))
          return $sformatf("destination %0d line %09h: no record received", key[41:34], key[33:0]);
        if (receive_mask[key] != expect_mask[key])
          return $sformatf("destination %0d line %09h: written bytes %016h, expected %016h",
                           key[41:34], key[33:0], receive_mask[key], expect_mask[key]);
        for (int j = 0; j < 64; j++)
          if (expect_mask[key][j] && receive_data[key][8*j +: 8] != expect_data[key][8*j +: 8])
            return $sformatf("destination %0d line %09h byte %0d: %02h, expected %02h",
                             key[41:34], key[33:0], j, receive_data[key][8*j +: 8], expect_data[key][8*j +: 8]);
      end
      foreach (receive_mask[key])
        if (!expect_mask.exists(key))
          return $sformatf("destination %0d line %09h: received but never stored there", key[41:34], key[33:0]);
      return "";
    endfunction

  endclass

endpackage
