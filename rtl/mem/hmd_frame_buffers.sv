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
  output logic       latch_live,

  output logic       live,
  output logic       mismatch
);

  typedef enum logic [1:0] {FREE, WRITING, READY, READING} buffer_state_t;

  typedef struct packed {
    buffer_state_t [2:0] state;
    logic                live;
    logic [1:0]          latch_buffer;
    logic                latch_live;
    logic                ring_valid;
    logic [1:0]          ring_buffer;
    logic [9:0]          ring_origin;
  } state_t;

  state_t s, n;

  hmd_tmr_reg #(.W($bits(state_t))) u_state (
    .clk, .rst, .en(1'b1), .d(n), .q(s), .mismatch
  );

  // lowest free buffer, offered only while none is being written
  always_comb begin
    alloc_ok     = 1'b0;
    alloc_buffer = '0;
    for (int b = 2; b >= 0; b--)
      if (s.state[b] == FREE) begin
        alloc_ok     = !rst;
        alloc_buffer = 2'(b);
      end
    for (int b = 0; b < 3; b++)
      if (s.state[b] == WRITING) alloc_ok = 1'b0;
  end

  always_comb begin
    logic found;
    n     = s;
    found = 1'b0;

    for (int b = 0; b < 3; b++) begin
      if (frame_publish && s.state[b] == READY) n.state[b] = FREE;
      if ((frame_publish || frame_drop) && s.state[b] == WRITING) n.state[b] = frame_publish ? READY : FREE;
    end
    for (int b = 0; b < 3; b++)
      if (frame_alloc && frame_buffer == 2'(b) && s.state[b] == FREE) n.state[b] = WRITING;

    if (input_lost) n.live = 1'b0;
    else if (frame_publish) n.live = 1'b1;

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

    // the newest ready buffer replaces the one being read
    if (latch) begin
      for (int b = 0; b < 3; b++)
        if (n.state[b] == READY) begin
          found          = 1'b1;
          n.latch_buffer = 2'(b);
        end
      if (found)
        for (int b = 0; b < 3; b++) begin
          if (n.state[b] == READING) n.state[b] = FREE;
          if (n.state[b] == READY)   n.state[b] = READING;
        end
      n.latch_live = n.live;
    end

    if (s.ring_valid && n.state[s.ring_buffer] == FREE) n.ring_valid = 1'b0;
  end

  assign latch_buffer = s.latch_buffer;
  assign latch_live   = s.latch_live;
  assign live         = s.live;
  assign ring_ok      = !s.ring_valid;
  assign ring_valid   = s.ring_valid;
  assign ring_buffer  = s.ring_buffer;
  assign ring_origin  = s.ring_origin;

endmodule
