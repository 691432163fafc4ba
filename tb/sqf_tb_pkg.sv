// ============================================================================
// sqf_tb_pkg.sv          host and back-end models of the sqf testbench
// ============================================================================

package sqf_tb_pkg;

  import sqf_model_pkg::*;

  // ===========================================================================
  // Host: submission rings, doorbells and the DMA engine
  // ===========================================================================

  class sqf_fetch;
    sqf_command commands [$];
    longint     ready_edge = 0;
  endclass

  class sqf_doorbell;
    int sq = 0;
    int tail = 0;
  endclass

  class sqf_host;
    sqf_model    model;
    sqf_random   random;
    string       error = "";

    // Rings
    sqf_command  ring [int];
    bit          created [SQS];
    longint unsigned base [SQS];
    int          size [SQS];
    int          weight [SQS];
    int          host_id [SQS];
    int          write_index [SQS];
    int          next_cid [SQS];
    int unsigned next_id = 1;

    // Doorbells waiting for db_
    sqf_doorbell doorbells [$];

    // DMA engine
    sqf_fetch    fetches [$];
    int          latency_min = 20;
    int          latency_max = 40;
    int          gap_percent = 0;
    bit          hold = 0;
    int          budget = -1;
    int          in_flight = 0;
    longint      last_ready_edge = 0;

    function new(sqf_model model_handle, sqf_random random_handle);
      model  = model_handle;
      random = random_handle;
      // Each SQ's CIDs count up from its own point of the 16-bit range
      // (0xC001, 0x5E38, 0xFC6F, ... for SQs 0, 1, 2), so that every CID
      // bit is seen at 0 and at 1 and some SQs wrap from 0xFFFF to 0x0000.
      for (int i = 0; i < SQS; i++) begin
        next_cid[i]    = (16'hC001 + 16'h9E37 * i) & 16'hFFFF;
        created[i]     = 0;
        write_index[i] = 0;
      end
    endfunction

    function void fail(string message);
      if (error == "")
        error = message;
    endfunction

    function void create(int sq, longint unsigned ring_base, int entries, int sq_weight, int host);
      created[sq]     = 1;
      base[sq]        = ring_base;
      size[sq]        = entries;
      weight[sq]      = sq_weight;
      host_id[sq]     = host;
      write_index[sq] = 0;
    endfunction

    // Core reset: the host DMA shares it, so fetches in flight are lost
    function void core_reset();
      fetches.delete();
      in_flight = 0;
      for (int i = 0; i < SQS; i++)
        created[i] = 0;
    endfunction

    function int space(int sq);
      int used;
      used = (write_index[sq] - model.sq_head[sq] + size[sq]) % size[sq];
      return size[sq] - 1 - used;
    endfunction

    // -------------------------------------------------------------------------
    // Command construction
    // -------------------------------------------------------------------------

    function sqf_command make(int sq, int opcode, int fuse, int nsid, longint slba, int nlb);
      sqf_command command;
      command        = new(next_id);
      next_id++;
      command.sq     = sq;
      command.host   = host_id[sq];
      command.cid    = next_cid[sq];
      next_cid[sq]   = (next_cid[sq] + 1) & 16'hFFFF;
      command.opcode = opcode;
      command.fuse   = fuse;
      command.nsid   = nsid;
      command.slba   = slba;
      command.nlb    = nlb;
      command.build(random.wide());
      model.commands[command.id] = command;
      return command;
    endfunction

    function void write(sqf_command command);
      int sq;
      sq = command.sq;
      if (space(sq) <= 0) begin
        fail($sformatf("host ring of SQ %0d overflows", sq));
        return;
      end
      command.ring_index = write_index[sq];
      ring[(sq << 16) | write_index[sq]] = command;
      write_index[sq] = (write_index[sq] + 1) % size[sq];
    endfunction

    function void ring_doorbell(int sq);
      sqf_doorbell doorbell;
      doorbell      = new();
      doorbell.sq   = sq;
      doorbell.tail = write_index[sq];
      doorbells.push_back(doorbell);
    endfunction

    function void ring_raw(int sq, int tail);
      sqf_doorbell doorbell;
      doorbell      = new();
      doorbell.sq   = sq;
      doorbell.tail = tail;
      doorbells.push_back(doorbell);
    endfunction

    // -------------------------------------------------------------------------
    // DMA engine
    // -------------------------------------------------------------------------

    function void on_fetch(int sq, longint unsigned address, int count, int host, longint now);
      sqf_fetch fetch;
      int       head;
      bit       second_half;
      head        = model.sq_head[sq];
      second_half = model.sq_last_fuse[sq] == 1;
      model.on_fetch(sq, address, count, host, second_half);
      fetch = new();
      for (int i = 0; i < count; i++) begin
        int key;
        key = (sq << 16) | ((head + i) % (size[sq] == 0 ? 1 : size[sq]));
        if (!ring.exists(key)) begin
          fail($sformatf("fetch of SQ %0d entry %0d, which the host never wrote", sq, (head + i) % size[sq]));
          return;
        end
        fetch.commands.push_back(ring[key]);
        ring[key].fetch_edge = now;
        model.sq_last_fuse[sq] = ring[key].fuse;
        ring.delete(key);
      end
      fetch.ready_edge = now + random.range(latency_min, latency_max);
      if (fetch.ready_edge < last_ready_edge)
        fetch.ready_edge = last_ready_edge;
      last_ready_edge = fetch.ready_edge;
      in_flight += count;
      fetches.push_back(fetch);
    endfunction

    function sqf_command next_sqe(longint now);
      if (hold || budget == 0 || fetches.size() == 0 || fetches[0].ready_edge > now)
        return null;
      return fetches[0].commands[0];
    endfunction

    function void on_sqe_accept();
      void'(fetches[0].commands.pop_front());
      in_flight--;
      if (budget > 0)
        budget--;
      if (fetches[0].commands.size() == 0)
        void'(fetches.pop_front());
    endfunction
  endclass

  // ===========================================================================
  // Back end
  // ===========================================================================

  class sqf_retire;
    int     tag = 0;
    longint due = 0;
  endclass

  class sqf_backend;
    sqf_random   random;
    string       error = "";
    sqf_command  held [int];
    sqf_retire   retires [$];
    int          cmd_ready_percent   = 100;
    int          purge_ready_percent = 100;
    int          retire_min          = 4;
    int          retire_max          = 30;
    bit          manual_retire = 0;
    bit          force_cmd_ready_low = 0;
    int          accepted = 0;

    function new(sqf_random random_handle);
      random = random_handle;
    endfunction

    function void fail(string message);
      if (error == "")
        error = message;
    endfunction

    function void core_reset();
      held.delete();
      retires.delete();
    endfunction

    function bit cmd_ready();
      if (force_cmd_ready_low)
        return 0;
      return random.chance(cmd_ready_percent);
    endfunction

    function bit purge_ready();
      return random.chance(purge_ready_percent);
    endfunction

    function void on_cmd(sqf_command command, int tag, longint now);
      sqf_retire retire;
      if (held.exists(tag)) begin
        fail($sformatf("back end given tag %0d, which it still holds", tag));
        return;
      end
      held[tag] = command;
      accepted++;
      if (!manual_retire && !command.hold_in_backend) begin
        retire     = new();
        retire.tag = tag;
        retire.due = now + random.range(retire_min, retire_max);
        insert_retire(retire);
      end
    endfunction

    function void insert_retire(sqf_retire retire);
      int i;
      i = retires.size();
      while (i > 0 && retires[i-1].due > retire.due)
        i--;
      retires.insert(i, retire);
    endfunction

    function void retire_now(int tag, longint now);
      sqf_retire retire;
      retire     = new();
      retire.tag = tag;
      retire.due = now;
      insert_retire(retire);
    endfunction

    // Keep a tag in the back end until the test retires it
    function void hold_tag(int tag);
      foreach (retires[i]) begin
        if (retires[i].tag == tag) begin
          retires.delete(i);
          break;
        end
      end
    endfunction

    // A purge for a held tag drops the command, others are ignored
    function void on_purge(int tag);
      if (!held.exists(tag))
        return;
      held.delete(tag);
      foreach (retires[i]) begin
        if (retires[i].tag == tag) begin
          retires.delete(i);
          break;
        end
      end
    endfunction

    function int next_retire(longint now);
      while (retires.size() > 0 && !held.exists(retires[0].tag))
        void'(retires.pop_front());
      if (retires.size() == 0 || retires[0].due > now)
        return -1;
      return retires[0].tag;
    endfunction

    function void on_retire(int tag);
      held.delete(tag);
      foreach (retires[i]) begin
        if (retires[i].tag == tag) begin
          retires.delete(i);
          break;
        end
      end
    endfunction
  endclass

endpackage
