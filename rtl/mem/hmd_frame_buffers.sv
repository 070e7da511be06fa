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
  end

  assign latch_buffer = s.latch_buffer;
  assign latch_live   = s.latch_live;
  assign live         = s.live;

endmodule
