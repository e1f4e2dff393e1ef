// AXI4 read slave memory

`timescale 1ns/1ps

module axi_read_slave
  import compositor_model::*;
  import compositor_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [1:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    address_t address;
    int       beats;
    longint   due;
    bit       shortened;
  } burst_t;

  burst_t       queue [4][$];
  int           beat_index [4];
  longint       last_due [4];
  longint       cycle;
  int           active_id;
  int           next_id;
  int           low_cycles;
  int           high_cycles;
  int           arvalid_in_reset;
  int           rready_in_reset;
  bit           held_valid;
  logic [39:0]  held_address;
  logic [7:0]   held_length;
  logic [1:0]   held_id;
  random_source random;

  initial begin
    random = new(seed_plusarg() * 7 + 1);
    cycle = 0;
    active_id = -1;
    next_id = 0;
    low_cycles = 0;
    high_cycles = 0;
    arvalid_in_reset = 0;
    rready_in_reset = 0;
    held_valid = 0;
    held_address = 0;
    held_length = 0;
    held_id = 0;
    for (int i = 0; i < 4; i++) begin
      beat_index[i] = 0;
      last_due[i] = 0;
    end
    arready = 0;
    rvalid = 0;
    rdata = 0;
    rid = 0;
    rresp = 0;
    rlast = 0;
  end

  // Check a read address and queue its burst
  task automatic accept(logic [39:0] address, logic [7:0] length, logic [1:0] id);
    burst_t burst;
    int beats;
    byte kind;
    longint due;
    beats = int'(length) + 1;
    kind = memory.kind_of(address);
    requests_accepted++;
    checks++;
    if ($isunknown({address, length, id})) fail("m_axi_araddr, m_axi_arlen or m_axi_arid unknown with m_axi_arvalid");
    if (address[4:0] != 0) fail($sformatf("AR address %h is not 32-byte aligned", address));
    if (length > 7) fail($sformatf("AR length %0d above 7 at %h", length, address));
    if (int'(address[11:0]) + 32 * beats > 4096)
      fail($sformatf("AR burst at %h of %0d beats crosses a 4 KB boundary", address, beats));
    for (int b = 0; b < beats; b++) begin
      address_t beat_address;
      beat_address = address + address_t'(32 * b);
      if (!memory.holds(beat_address))
        fail($sformatf("AR from plane %0d reads %h, which holds no tile data", id, beat_address));
      else if (memory.kind_of(beat_address) != kind)
        fail($sformatf("AR burst at %h mixes headers and payload", address));
    end
    if (kind == memory_image::KIND_HEADER) begin
      if (length > 3) fail($sformatf("header burst at %h has ARLEN %0d", address, length));
      header_beats_requested[id] += beats;
    end else if (kind == memory_image::KIND_PAYLOAD) begin
      int expected;
      expected = memory.payload_length_at(address);
      if (expected < 0)
        fail($sformatf("payload burst at %h does not start at a tile", address));
      else if (expected != beats)
        fail($sformatf("payload burst at %h has %0d beats, the tile holds %0d", address, beats, expected));
      payload_beats_requested[id] += beats;
    end
    due = cycle + longint'(read_latency) + longint'(random.range(0, read_jitter));
    if (due < last_due[id]) due = last_due[id];
    last_due[id] = due;
    burst.address = address;
    burst.beats = beats;
    burst.due = due;
    burst.shortened = 0;

    // Return one beat less than requested, with m_axi_rlast on the last beat sent
    if (short_burst_plane == int'(id) && beats >= 2) begin
      burst.beats = beats - 1;
      burst.shortened = 1;
      short_burst_plane = -1;
      $display("[%0t] burst at %h for plane %0d returns %0d of its %0d beats", $time, address, id, beats - 1, beats);
    end
    queue[id].push_back(burst);
    outstanding_beats += burst.beats;
    plane_outstanding[id] += burst.beats;
  endtask

  // Check the address and read channels during rst_n
  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles++;
      if (low_cycles > RESET_GRACE_CYCLES && arvalid !== 1'b0) begin
        arvalid_in_reset++;
        if (arvalid_in_reset == 1) fail($sformatf("m_axi_arvalid not low %0d cycles into rst_n", low_cycles));
      end
      if (low_cycles > RESET_GRACE_CYCLES && rready !== 1'b0) begin
        rready_in_reset++;
        if (rready_in_reset == 1) fail($sformatf("m_axi_rready not low %0d cycles into rst_n", low_cycles));
      end
    end else begin
      low_cycles = 0;
    end
  end

  // Pick the burst that sends the next beat
  function automatic int pick_id();
    int choice;
    if (active_id >= 0 && !interleave) return active_id;
    choice = -1;
    for (int k = 0; k < 4; k++) begin
      int id;
      id = (next_id + k) % 4;
      if (queue[id].size() > 0 && queue[id][0].due <= cycle) begin
        choice = id;
        break;
      end
    end
    if (choice >= 0) next_id = interleave ? random.range(0, 3) : (choice + 1) % 4;
    return choice;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue[i].delete();
        beat_index[i] = 0;
        last_due[i] = 0;
        plane_outstanding[i] = 0;
      end
      outstanding_beats = 0;
      active_id = -1;
      high_cycles = 0;
      held_valid = 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      cycle++;
      if (high_cycles < 1000000) high_cycles++;

      // Check the address channel
      if (held_valid && high_cycles > RESET_SETTLE_CYCLES) begin
        checks++;
        if (arvalid !== 1'b1) fail("m_axi_arvalid dropped before m_axi_arready");
        else if (araddr !== held_address || arlen !== held_length || arid !== held_id)
          fail("m_axi_araddr, m_axi_arlen or m_axi_arid changed while waiting for m_axi_arready");
      end
      held_valid = arvalid === 1'b1 && arready !== 1'b1;
      held_address = araddr;
      held_length = arlen;
      held_id = arid;
      if (high_cycles > RESET_SETTLE_CYCLES && rready !== 1'b1) fail("m_axi_rready low outside reset");
      if (high_cycles > RESET_SETTLE_CYCLES && arvalid === 1'bx) fail("m_axi_arvalid unknown outside reset");

      if (arvalid === 1'b1 && arready === 1'b1) accept(araddr, arlen, arid);

      // Retire the beat just taken
      if (rvalid && rready === 1'b1) begin
        int id;
        id = int'(rid);
        beat_index[id]++;
        beats_returned++;
        if (rresp != RESP_OKAY) interrupt_event(id);
        outstanding_beats--;
        plane_outstanding[id]--;
        if (beat_index[id] == queue[id][0].beats) begin
          if (queue[id][0].shortened) short_burst_returned = 1;
          void'(queue[id].pop_front());
          beat_index[id] = 0;
          active_id = -1;
        end
      end

      // Check the plane of a new burst against its 32 beats, counting a beat taken in the same cycle as returned
      if (arvalid === 1'b1 && arready === 1'b1) begin
        int id;
        id = int'(arid);
        checks++;
        if (plane_outstanding[id] > most_outstanding[id]) most_outstanding[id] = plane_outstanding[id];
        if (plane_outstanding[id] > PLANE_OUTSTANDING_LIMIT)
          fail($sformatf("plane %0d has %0d beats outstanding after its AR at %h with ARLEN %0d, above %0d", id,
                         plane_outstanding[id], araddr, arlen, PLANE_OUTSTANDING_LIMIT));
      end

      // Present the next beat
      if (!(rvalid && rready !== 1'b1)) begin
        int id;
        id = (rvalid_gap_percent > 0 && random.chance(rvalid_gap_percent)) ? -1 : pick_id();
        if (id >= 0 && queue[id].size() > 0 && queue[id][0].due <= cycle) begin
          address_t beat_address;
          bit [1:0] code;
          beat_address = queue[id][0].address + address_t'(32 * beat_index[id]);
          code = memory.response_of(beat_address);
          active_id = id;
          rvalid <= 1;
          rid <= 2'(id);
          rresp <= code;
          rdata <= code == RESP_OKAY ? memory.read(beat_address) : {256{1'b1}};
          rlast <= beat_index[id] == queue[id][0].beats - 1;
          if (code != RESP_OKAY) error_returned[id] = 1;
        end else begin
          rvalid <= 0;
          rlast <= 0;
          rdata <= {8{32'hDEAD_BEEF}};
        end
      end

      arready <= high_cycles >= RESET_SETTLE_CYCLES && random.chance(arready_percent);
    end
  end

endmodule
