// Frame buffer manager of one stored layer: three buffers passed from writer to reader.
module hmd_frame_buffers (
  input  logic       clk,
  input  logic       rst,

  // WRITER
  output logic       alloc_ok,         // a free buffer, the lowest one, can be taken
  output logic [1:0] alloc_buffer,
  input  logic       frame_alloc,      // take free buffer frame_buffer for a new frame
  input  logic [1:0] frame_buffer,
  input  logic       frame_publish,    // the buffer being written is complete in both parts
  input  logic       frame_drop,       // the buffer being written is abandoned
  input  logic       input_lost,
  input  logic       frame_ring,       // the buffer being written is a ring buffer
  input  logic       frame_origin_valid,
  input  logic [9:0] frame_origin,
  output logic       ring_ok,          // no ring buffer is held

  // RING BUFFER, held from its publish until it is freed
  output logic       ring_valid,
  output logic [1:0] ring_buffer,
  output logic [9:0] ring_origin,

  // READER
  input  logic       latch,            // one clock, give the newest ready buffer
  output logic [1:0] latch_buffer,
  output logic       latch_live,       // the buffer being read was published since the last loss

  output logic       live,
  output logic       mismatch
);

  typedef enum logic [1:0] {FREE, WRITING, READY, READING} buffer_state_t;

  typedef struct packed {
    buffer_state_t [2:0] state;
    logic                live;
    logic [1:0]          latch_buffer;
    logic                ready;
    logic                early;        // the buffer latched is being written
    logic                claim;        // the next frame is written into the buffer latched
    logic                ring_valid;
    logic [1:0]          ring_buffer;
    logic [9:0]          ring_origin;
  } state_t;

  state_t s, n;

  hmd_tmr_reg #(.W($bits(state_t))) u_state (
    .clk, .rst, .en(1'b1), .d(n), .q(s), .mismatch
  );

  // Lowest free buffer, offered only while none is being written. A claim offers the buffer
  // latched instead, which the reader holds but does not show.
  always_comb begin
    alloc_ok     = 1'b0;
    alloc_buffer = '0;
    for (int b = 2; b >= 0; b--)
      if (s.state[b] == FREE) begin
        alloc_ok     = !rst;
        alloc_buffer = 2'(b);
      end
    if (s.claim) begin
      alloc_ok     = !rst;
      alloc_buffer = s.latch_buffer;
    end
    for (int b = 0; b < 3; b++)
      if (s.state[b] == WRITING) alloc_ok = 1'b0;
  end

  always_comb begin
    logic found, writing;
    n       = s;
    found   = 1'b0;
    writing = 1'b0;

    // A buffer latched while it is written goes to the reader at its publish, and the layer is
    // ready from then on. A drop of it leaves the claim for the next frame.
    for (int b = 0; b < 3; b++) begin
      if (frame_publish && s.state[b] == READY) n.state[b] = FREE;
      if ((frame_publish || frame_drop) && s.state[b] == WRITING)
        n.state[b] = !frame_publish ? FREE : s.early ? READING : READY;
    end
    if (frame_publish && s.early) n.ready = 1'b1;
    if (frame_drop && s.early) n.claim = 1'b1;
    if (frame_publish || frame_drop) n.early = 1'b0;

    for (int b = 0; b < 3; b++)
      if (frame_alloc && frame_buffer == 2'(b) &&
          (s.state[b] == FREE || (s.claim && s.latch_buffer == 2'(b)))) begin
        n.state[b] = WRITING;
        n.early    = s.claim && s.latch_buffer == 2'(b);
      end
    if (frame_alloc) n.claim = 1'b0;

    if (input_lost) begin
      n.live  = 1'b0;
      n.ready = 1'b0;
    end else if (frame_publish) begin
      n.live = 1'b1;
    end

    // The origin of a ring frame is taken while no ring buffer is held, so the one being read
    // keeps its own. It is 0 unless the frame passed a vertical sync.
    if (!s.ring_valid) begin
      if (frame_alloc && frame_ring) n.ring_origin = '0;
      if (frame_origin_valid) n.ring_origin = frame_origin;
      if (frame_publish && frame_ring)
        for (int b = 0; b < 3; b++)
          if (s.state[b] == WRITING) begin
            n.ring_valid  = 1'b1;
            n.ring_buffer = 2'(b);
          end
    end

    // The newest ready buffer replaces the one being read. A layer that is not live is latched
    // early instead, so the warp can show it from its publish on without waiting for the next
    // latch: the buffer being written is latched as it stands, or else the next frame is claimed
    // for the buffer latched. Nothing published before the loss is shown again, so a held ring
    // buffer is released.
    if (latch) begin
      for (int b = 0; b < 3; b++)
        if (n.state[b] == READY) begin
          found          = 1'b1;
          n.latch_buffer = 2'(b);
        end
      if (!n.live) begin
        for (int b = 0; b < 3; b++)
          if (n.state[b] == WRITING) begin
            writing        = 1'b1;
            n.latch_buffer = 2'(b);
          end
        n.ring_valid = 1'b0;
        n.early      = writing;
        n.claim      = !writing;
      end
      if (writing)
        for (int b = 0; b < 3; b++) begin
          if (n.state[b] inside {READY, READING}) n.state[b] = FREE;
        end
      else if (found)
        for (int b = 0; b < 3; b++) begin
          if (n.state[b] == READING) n.state[b] = FREE;
          if (n.state[b] == READY)   n.state[b] = READING;
        end
      n.ready = n.live;
    end

    // The ring buffer is freed by a newer publish while ready, or by a latch that finds a newer one
    // while it is read. Both are judged from the registered states, which keeps the release off the
    // end of the latch logic. Every other way of freeing it goes through the latch of a layer that
    // is not live, which releases it above.
    if (s.ring_valid && ((frame_publish && s.state[s.ring_buffer] == READY) ||
                         (latch && found && s.state[s.ring_buffer] == READING)))
      n.ring_valid = 1'b0;
  end

  assign latch_buffer = s.latch_buffer;
  assign latch_live   = s.ready;
  assign live         = s.live;
  assign ring_ok      = !s.ring_valid;
  assign ring_valid   = s.ring_valid;
  assign ring_buffer  = s.ring_buffer;
  assign ring_origin  = s.ring_origin;

endmodule
