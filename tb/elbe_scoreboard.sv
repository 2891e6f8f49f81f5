// Checker of the uploaded record stream.
package elbe_scoreboard_pkg;
  import elbe_model_pkg::*;

  class scoreboard;
    chip_model   model;
    int          errors;
    int          max_messages;

    // PER CHANNEL STATE
    logic [35:0] epoch [8];
    logic [24:0] low_part [8];
    int          pair_state [8];         // 0 none, 1 TIME_LOW seen, 2 pair complete
    bit          need_pair [8];          // ring was reset, so the next record needs a pair
    bit          have_epoch [8];
    longint      last_bus_time [8];
    int          received [8];
    int          matched [8];
    int          marks_received [8];
    int          overflows [8];
    int          dropped [8];
    bit          resync [8];
    expected_t   history [8][$];
    expected_t   counted [8][$];         // records that an OVERFLOW counted as dropped
    longint      overflow_stamps [8][$];
    longint      mark_earliest [8][$];

    // UPLOAD TOTALS
    int          total;
    bit          lossy;                  // around a reset: waiting records may be lost, unknown ones ignored
    bit          mark_order;             // a mark must come after the records that reached the ring writer before it
    int          trace_channel;          // prints that channel's stream, -1 for none

    function new(chip_model model);
      this.model = model;
      errors = 0;
      max_messages = 40;
      total = 0;
      lossy = 1'b0;
      mark_order = 1'b0;
      trace_channel = -1;
      for (int c = 0; c < 8; c++)
        restart(c);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_messages)
        $display("BENCH FAIL %s", text);
    endfunction

    // channel ring and expectations cleared by a reset
    function void restart(int c);
      epoch[c] = '0;
      low_part[c] = '0;
      pair_state[c] = 0;
      need_pair[c] = 1'b1;
      have_epoch[c] = 1'b0;
      last_bus_time[c] = 0;
      resync[c] = 1'b0;
      received[c] = 0;
      history[c].delete();
      counted[c].delete();
      overflow_stamps[c].delete();
      mark_earliest[c].delete();
      model.channel[c].queue.delete();
    endfunction

    function void expect_mark(int c, longint earliest);
      if (model.channel[c].capture)
        mark_earliest[c].push_back(earliest);
    endfunction

    function string describe(logic [31:0] record, longint stamp);
      return $sformatf("record %08h (kind %0d payload %04h time %0d)", record, record[28:25], record[24:12], stamp);
    endfunction

    function bit same(expected_t item, logic [3:0] kind, logic [12:0] payload, longint stamp);
      return item.kind == kind && ((item.payload ^ payload) & item.care) == 13'd0 && item.stamp == stamp;
    endfunction

    function void receive(logic [31:0] record, realtime now);
      int          c;
      logic [3:0]  kind;
      logic [12:0] payload;
      longint      stamp;
      logic [35:0] new_epoch;
      int          found;
      expected_t   head;
      expected_t   later;

      c = record[31:29];
      kind = record[28:25];
      payload = record[24:12];
      received[c]++;
      total++;
      if (c == trace_channel)
        $display("%0t upload channel %0d kind %0d payload %04h time %03h", now, c, kind, payload, record[11:0]);

      // TIME EXTENSION
      if (kind == KIND_TIME_LOW) begin
        if (pair_state[c] == 1)
          fail($sformatf("channel %0d: two TIME_LOW records in a row at %0t", c, now));
        low_part[c] = record[24:0];
        pair_state[c] = 1;
        return;
      end
      if (kind == KIND_TIME_HIGH) begin
        if (pair_state[c] != 1)
          fail($sformatf("channel %0d: TIME_HIGH without TIME_LOW at %0t", c, now));
        if (record[24:11] != 14'd0)
          fail($sformatf("channel %0d: TIME_HIGH bits 24:11 not zero (%08h)", c, record));
        new_epoch = {record[10:0], low_part[c]};
        pair_state[c] = 2;
        low_part[c] = '0;
        if (have_epoch[c] && new_epoch == epoch[c])
          pair_state[c] = 3;
        epoch[c] = new_epoch;
        have_epoch[c] = 1'b1;
        return;
      end
      if (pair_state[c] == 1)
        fail($sformatf("channel %0d: TIME_LOW not followed by TIME_HIGH at %0t", c, now));
      if (kind == 4'd14 || kind == 4'd15)
        fail($sformatf("channel %0d: reserved kind in %08h", c, record));

      // an unchanged epoch needs no pair, except ahead of an overflow record and after a reset
      if (pair_state[c] == 3 && kind != KIND_OVERFLOW && !need_pair[c])
        fail($sformatf("channel %0d: extension pair without a change of bits 47:12 ahead of %08h at %0t", c, record, now));
      if (need_pair[c] && pair_state[c] == 0)
        fail($sformatf("channel %0d: first record after reset has no extension pair (%08h)", c, record));
      if (kind == KIND_OVERFLOW && pair_state[c] == 0)
        fail($sformatf("channel %0d: overflow record without its extension pair", c));
      need_pair[c] = 1'b0;
      pair_state[c] = 0;
      stamp = longint'({epoch[c], record[11:0]});

      // RING WRITER RECORDS
      if (kind == KIND_TRIGGER_MARK) begin
        marks_received[c]++;
        if (payload != 13'd0)
          fail($sformatf("channel %0d: trigger mark payload %04h", c, payload));
        if (mark_earliest[c].size() == 0)
          fail($sformatf("channel %0d: unexpected trigger mark, time %0d", c, stamp));
        else begin
          if (stamp < mark_earliest[c][0] || stamp > mark_earliest[c][0] + 16)
            fail($sformatf("channel %0d: trigger mark time %0d outside %0d to %0d", c, stamp,
                           mark_earliest[c][0], mark_earliest[c][0] + 16));
          void'(mark_earliest[c].pop_front());
        end

        // A record of time t is in front of the ring writer at channel time t + 1, which is the
        // earliest time that a mark written after it can carry.
        if (mark_order)
          foreach (model.channel[c].queue[n])
            if (model.channel[c].queue[n].stamp + 1 <= stamp) begin
              fail($sformatf("channel %0d: trigger mark of time %0d uploaded ahead of record number %0d (kind %0d time %0d), which reached the ring writer no later. Interface, Ring writer: written words wait in order, and a mark is written after the record of its cycle",
                             c, stamp, model.channel[c].queue[n].number, model.channel[c].queue[n].kind,
                             model.channel[c].queue[n].stamp));
              break;
            end
        return;
      end
      // Every record that an OVERFLOW counts, and every record written ahead of it, was formed
      // before the cycle in which the OVERFLOW is written.
      if (kind == KIND_OVERFLOW) begin
        overflows[c]++;
        dropped[c] += payload;
        overflow_stamps[c].push_back(stamp);
        if (payload == 13'd0)
          fail($sformatf("channel %0d: overflow record with a zero count", c));
        if (payload == 13'h1FFF)
          resync[c] = 1'b1;
        if (stamp < last_bus_time[c])
          fail($sformatf("channel %0d: OVERFLOW time %0d is earlier than the record of time %0d written ahead of it. Interface, Ring writer: its time is the channel time in the cycle in which it is written",
                         c, stamp, last_bus_time[c]));
        found = 0;
        for (int n = 0; n < payload && model.channel[c].queue.size() > 0; n++) begin
          head = model.channel[c].queue.pop_front();
          if (head.stamp > stamp) begin
            if (found == 0)
              later = head;
            found++;
          end
          counted[c].push_back(head);
          if (counted[c].size() > 256)
            void'(counted[c].pop_front());
        end
        if (found > 0)
          fail($sformatf("channel %0d: OVERFLOW of time %0d counts %0d dropped records, but only %0d records not yet counted were formed by then (the next, number %0d, has time %0d). Interface, Ring writer: its time is the channel time in the cycle in which it is written",
                         c, stamp, payload, payload - found, later.number, later.stamp));
        return;
      end

      // BUS RECORDS
      if (stamp < last_bus_time[c])
        fail($sformatf("channel %0d: time goes back from %0d to %0d", c, last_bus_time[c], stamp));
      last_bus_time[c] = stamp;

      if (model.origin_pending && model.channel[c].queue.size() > 0) begin
        head = model.channel[c].queue[0];
        if (head.kind == kind && ((head.payload ^ payload) & head.care) == 13'd0) begin
          if (!model.calibrate(head.edge_number, stamp))
            fail($sformatf("channel %0d: first record after the software reset implies time origin %0d, outside %0d to %0d",
                           c, head.edge_number - stamp, model.origin_low, model.origin_high));
        end
      end

      if (resync[c]) begin
        found = -1;
        for (int n = 0; n < model.channel[c].queue.size() && found < 0; n++)
          if (same(model.channel[c].queue[n], kind, payload, stamp))
            found = n;
        if (found < 8191)
          fail($sformatf("channel %0d: saturated overflow count but only %0d records missing", c, found));
        for (int n = 0; n < found; n++)
          void'(model.channel[c].queue.pop_front());
        resync[c] = 1'b0;
      end

      if (model.channel[c].queue.size() == 0) begin
        if (lossy)
          return;
        if (after_overflow(c, kind, payload, stamp, record))
          return;
        for (int n = 0; n < history[c].size(); n++)
          if (same(history[c][n], kind, payload, stamp)) begin
            fail($sformatf("channel %0d: duplicate of record number %0d, %s", c, history[c][n].number,
                           describe(record, stamp)));
            return;
          end
        fail($sformatf("channel %0d: unexpected %s at %0t, nothing expected", c, describe(record, stamp), now));
        return;
      end

      head = model.channel[c].queue[0];
      if (same(head, kind, payload, stamp)) begin
        void'(model.channel[c].queue.pop_front());
        accept(c, head);
        return;
      end

      if (lossy) begin
        found = -1;
        for (int n = 1; n < model.channel[c].queue.size() && found < 0; n++)
          if (same(model.channel[c].queue[n], kind, payload, stamp))
            found = n;
        for (int n = 0; n < found; n++)
          void'(model.channel[c].queue.pop_front());
        if (found > 0)
          accept(c, model.channel[c].queue.pop_front());
        return;
      end

      if (after_overflow(c, kind, payload, stamp, record))
        return;
      found = -1;
      for (int n = 1; n < model.channel[c].queue.size() && n < 256 && found < 0; n++)
        if (same(model.channel[c].queue[n], kind, payload, stamp))
          found = n;
      if (found > 0) begin
        fail($sformatf("channel %0d: %0d records dropped ahead of number %0d, first missing kind %0d payload %04h time %0d",
                       c, found, model.channel[c].queue[found].number, head.kind, head.payload, head.stamp));
        for (int n = 0; n < found; n++)
          void'(model.channel[c].queue.pop_front());
        head = model.channel[c].queue.pop_front();
        accept(c, head);
        return;
      end
      for (int n = 0; n < history[c].size(); n++)
        if (same(history[c][n], kind, payload, stamp)) begin
          fail($sformatf("channel %0d: duplicate or reordered record number %0d, %s", c, history[c][n].number,
                         describe(record, stamp)));
          return;
        end
      fail($sformatf("channel %0d: %s at %0t, expected number %0d kind %0d payload %04h (care %04h) time %0d",
                     c, describe(record, stamp), now, head.number, head.kind, head.payload, head.care, head.stamp));
      void'(model.channel[c].queue.pop_front());
    endfunction

    // A record that arrives after the OVERFLOW that counted it was written out of order.
    function bit after_overflow(int c, logic [3:0] kind, logic [12:0] payload, longint stamp, logic [31:0] record);
      for (int n = 0; n < counted[c].size(); n++)
        if (same(counted[c][n], kind, payload, stamp)) begin
          fail($sformatf("channel %0d: record number %0d, %s, arrives after an OVERFLOW that counted it as dropped. Interface, Ring writer: bus-side records are written in the order formed, and the overflow group follows a drop",
                         c, counted[c][n].number, describe(record, stamp)));
          accept(c, counted[c][n]);
          counted[c].delete(n);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    function void accept(int c, expected_t item);
      matched[c]++;
      history[c].push_back(item);
      if (history[c].size() > 64)
        void'(history[c].pop_front());
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int c = 0; c < 8; c++)
        count += (resync[c] ? 0 : model.channel[c].queue.size()) + mark_earliest[c].size();
      return count;
    endfunction

    function void final_check();
      for (int c = 0; c < 8; c++) begin
        // a saturated overflow count covers any number of dropped records at the end
        if (resync[c])
          model.channel[c].queue.delete();
        if (model.channel[c].queue.size() != 0)
          fail($sformatf("channel %0d: %0d records never uploaded, first number %0d kind %0d payload %04h time %0d",
                         c, model.channel[c].queue.size(), model.channel[c].queue[0].number,
                         model.channel[c].queue[0].kind, model.channel[c].queue[0].payload,
                         model.channel[c].queue[0].stamp));
        if (mark_earliest[c].size() != 0)
          fail($sformatf("channel %0d: %0d trigger marks never uploaded", c, mark_earliest[c].size()));
        if (pair_state[c] != 0)
          fail($sformatf("channel %0d: stream ends inside an extension pair", c));
      end
    endfunction
  endclass

endpackage
