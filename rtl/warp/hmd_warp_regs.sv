// Layer, projection and pose registers of the warp domain.
module hmd_warp_regs
  import hmd_warp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_regs,     // board reset only: settings and pose survive a clk_warp reset

  input  logic                      bus_wr,
  input  logic                      bus_rd,
  input  logic [15:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic [31:0]               rdata,        // valid from two clocks after bus_rd to the next read

  output logic [3:0][2:0]           layer_ctrl,
  output logic [3:0][8:0]           alpha,
  output logic [3:0][2:0][8:0]      tint,         // [layer][color]
  output logic [15:0]               proj_f,
  output logic signed [17:0]        proj_cx,
  output logic signed [17:0]        proj_cy,
  output logic [8:0][17:0]          pose,         // committed
  output logic [7:0]                pose_serial,
  output logic [AGE_W-1:0]          pose_age,
  output logic                      mismatch
);

  localparam logic [17:0] ONE = 18'h10000;

  // Entries 0-3 LAYER_CTRL, 4-7 ALPHA, 8-11 TINT, 12 PROJ_F, 13 PROJ_CX, 14 PROJ_CY and
  // 16-24 the staged pose elements. Entry 15 and 25-31 are not used.
  localparam int SETTINGS = 15;
  localparam int ENTRIES  = 32;
  localparam int STAGED   = 16;

  function automatic int setting_width(input int k);
    return k < 4 ? 3 : k < 8 ? 9 : k < 12 ? 27 : k == 12 ? 16 : 18;
  endfunction

  function automatic logic [26:0] entry_init(input int k);
    return k == 0 ? 27'h3 : k < 4 ? 27'h0 : k < 8 ? 27'd256
         : k < 12 ? {9'd256, 9'd256, 9'd256} : k == 12 ? 27'h4000
         : k == 13 ? 27'(512 * 64) : k == 14 ? 27'(384 * 64)
         : k >= STAGED && k < STAGED + 9 && (k - STAGED) % 4 == 0 ? 27'(ONE) : 27'h0;
  endfunction

  // Weights above 256 are stored as 256.
  function automatic logic [8:0] weight(input logic [8:0] value);
    return value > 9'd256 ? 9'd256 : value;
  endfunction

  logic [6:0] mismatches;

  // LOCAL RESETS
  // The board reset is taken through registers of this unit, one set for the settings and
  // the shadow and one for the pose, so the global net ends at a few flops.
  logic rst_settings, rst_pose;

  hmd_tmr_reg #(.W(1)) u_rst_settings (
    .clk, .rst(1'b0), .en(1'b1), .d(rst_regs), .q(rst_settings), .mismatch(mismatches[4])
  );
  hmd_tmr_reg #(.W(1)) u_rst_pose (
    .clk, .rst(1'b0), .en(1'b1), .d(rst_regs), .q(rst_pose), .mismatch(mismatches[5])
  );

  // DECODE
  logic       in_range, host_valid;
  logic [7:0] offset;
  logic [4:0] host_entry;

  assign in_range = bus_addr[15:8] == 8'h01;
  assign offset   = bus_addr[7:0];

  // PROJ_F to PROJ_CY at 0x10-0x12 take entries 12-14, the staged pose at 0x20 takes 16.
  assign host_entry = {offset[5], offset[4] ? 2'b11 : offset[3:2], offset[1:0]};
  assign host_valid = in_range && (offset < 8'h0C || offset inside {8'h10, 8'h11, 8'h12}
                                   || offset >= 8'h20 && offset < 8'h29);

  logic commit_write, host_load;
  assign commit_write = bus_wr && in_range && offset == 8'h29;
  assign host_load    = bus_wr && host_valid;

  // LOAD VALUE
  // Every load writes an entry's flop copy and both shadow copies together: a host write, the
  // reset values after the board reset, and a good shadow word written back by a repair or by
  // the walk. A host word is trimmed to its register and its parity formed here. The reset
  // values are constants that need no trim, so they are taken from a table with their parity.
  // A shadow word is written back with its own parity bit, which keeps the trim and the parity
  // tree out of the path from the shadow read.
  logic        repair_write, fix_write, load;
  logic [4:0]  load_entry, read_entry, walk_entry;
  logic        walk_init;
  logic [27:0] good_word, load_word, init_word;   // {parity, value}
  logic [26:0] value;

  assign load       = host_load || walk_init || repair_write || fix_write;
  assign load_entry = host_load ? host_entry : walk_init ? walk_entry : read_entry;

  always_comb begin
    logic [26:0] source;
    source = bus_wdata[26:0];
    value  = '0;
    if (host_entry[4])                                value[17:0] = source[17:0];
    else if (host_entry[3:2] == 2'b00)                value[2:0]  = host_entry[1:0] == 2'd3
                                                                    ? source[2:0] & 3'b101
                                                                    : source[2:0];
    else if (host_entry[3:2] == 2'b01)                value[8:0]  = weight(source[8:0]);
    else if (host_entry[3:2] == 2'b10)                value       = {weight(source[26:18]),
                                                                     weight(source[17:9]),
                                                                     weight(source[8:0])};
    else if (host_entry[1:0] == 2'd0)                 value[15:0] = source[15:0];
    else                                              value[17:0] = source[17:0];
  end

  assign load_word = host_load ? {^value, value} : walk_init ? init_word : good_word;

  logic [ENTRIES-1:0] entry_load, entry_bad;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_load
    assign entry_load[i] = load && load_entry == 5'(i);
  end

  // SETTINGS
  // The first copy carries a parity bit and the second follows it in every clock in which that
  // parity holds. The output takes the first copy unless its parity fails, and then the second,
  // which still holds the last good value. The first copy is repaired from the shadow.
  logic [SETTINGS-1:0][26:0] setting;

  for (genvar k = 0; k < SETTINGS; k++) begin : g_setting
    localparam int           W    = setting_width(k);
    localparam logic [W-1:0] INIT = W'(entry_init(k));

    logic [W:0]   first;                    // {parity, value}
    logic [W-1:0] second;
    logic         first_good;

    always_ff @(posedge clk) begin
      if (entry_load[k]) first <= {load_word[27], load_word[W-1:0]};
      if (rst_settings)  first <= {^INIT, INIT};
    end

    always_ff @(posedge clk) begin
      if (first_good)   second <= first[W-1:0];
      if (rst_settings) second <= INIT;
    end

    assign first_good   = ^first == 1'b0;
    assign setting[k]   = 27'(first_good ? first[W-1:0] : second);
    assign entry_bad[k] = !first_good;
  end

  for (genvar l = 0; l < 4; l++) begin : g_layer
    assign layer_ctrl[l] = setting[l][2:0];
    assign alpha[l]      = setting[4 + l][8:0];
    assign tint[l]       = {setting[8 + l][26:18], setting[8 + l][17:9], setting[8 + l][8:0]};
  end

  assign proj_f  = setting[12][15:0];
  assign proj_cx = setting[13][17:0];
  assign proj_cy = setting[14][17:0];

  // POSE STAGING
  // Each staged element is held once with a parity bit, and its second copy is the shadow. A
  // commit that finds an element failing waits for the repair, a few clocks, and is refused
  // only when the shadow word fails too.
  logic [8:0][18:0] staged;                 // {parity, element}
  logic [8:0]       staged_good;

  for (genvar k = 0; k < 9; k++) begin : g_staged
    localparam logic [17:0] INIT = (k % 4 == 0) ? ONE : 18'h0;

    always_ff @(posedge clk) begin
      if (entry_load[STAGED + k]) staged[k] <= {load_word[27], load_word[17:0]};
      if (rst_pose)               staged[k] <= {^INIT, INIT};
    end

    assign staged_good[k]          = ^staged[k] == 1'b0;
    assign entry_bad[STAGED + k]   = !staged_good[k];
  end

  assign entry_bad[STAGED-1:SETTINGS]        = '0;
  assign entry_bad[ENTRIES-1:STAGED + 9]     = '0;

  logic commit, commit_pending, commit_refused, staged_lost;
  logic commit_wanted;

  assign commit_wanted  = commit_write || commit_pending;
  assign commit         = commit_wanted && &staged_good;
  assign commit_refused = commit_wanted && !(&staged_good) && staged_lost;

  hmd_tmr_reg #(.W(1)) u_commit_pending (
    .clk, .rst(rst_pose), .en(1'b1), .d(commit_wanted && !commit && !commit_refused),
    .q(commit_pending), .mismatch(mismatches[6])
  );

  // COMMITTED POSE
  logic [8:0] pose_mismatch;

  for (genvar k = 0; k < 9; k++) begin : g_pose
    localparam logic [17:0] INIT = (k % 4 == 0) ? ONE : 18'h0;
    hmd_tmr_reg #(.W(18), .INIT(INIT)) u_pose (
      .clk, .rst(rst_pose), .en(commit), .d(staged[k][17:0]), .q(pose[k]),
      .mismatch(pose_mismatch[k])
    );
  end

  hmd_tmr_reg #(.W(8)) u_serial (
    .clk, .rst(rst_pose), .en(commit), .d(pose_serial + 8'd1), .q(pose_serial),
    .mismatch(mismatches[0])
  );

  // Every reset saturates the age, so world layers stay masked until the first commit. The
  // commit is registered with the age and restarts it a clock later, at one, and the age reads
  // zero in between, so the parity checks of the commit stop at one register.
  logic [AGE_W-1:0] age, age_next;
  logic             committed;

  always_comb begin
    age_next = age;
    if (committed) age_next = AGE_W'(1);
    else if (age != '1) age_next = age + 1'b1;
  end

  hmd_tmr_reg #(.W(AGE_W + 1), .INIT({1'b0, {AGE_W{1'b1}}})) u_age (
    .clk, .rst, .en(1'b1), .d({commit, age_next}), .q({committed, age}), .mismatch(mismatches[1])
  );

  assign pose_age = committed ? '0 : age;

  // SHADOW
  // Every entry is also kept in two distributed RAMs, the second inverted so that synthesis
  // cannot merge them, each word with a parity bit. Host reads and repairs read the shadow,
  // and a walk checks one entry a clock and rewrites a word whose copy fails. After the board
  // reset the walk first writes every entry's reset value.
  typedef struct packed {
    logic       init;
    logic [4:0] entry;
  } walk_t;

  walk_t walk, walk_next;

  always_comb begin
    walk_next.entry = walk.entry + 1'b1;
    walk_next.init  = walk.init && walk.entry != 5'(ENTRIES - 1);
  end

  hmd_tmr_reg #(.W($bits(walk_t)), .INIT({1'b1, 5'd0})) u_walk (
    .clk, .rst(rst_settings), .en(1'b1), .d(walk_next), .q(walk), .mismatch(mismatches[3])
  );

  assign walk_init  = walk.init;
  assign walk_entry = walk.entry;

  always_comb begin
    init_word = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (walk.entry == 5'(i)) init_word = {^entry_init(i), entry_init(i)};
  end

  // One read a clock: a host read first, then a repair, then the walk. A repair or walk read
  // takes no clock with a host write, which could change the word between its read and its use.
  logic               bad_any;
  logic [4:0]         repair_entry;
  logic               host_read, repair_read, walk_read, repair_pending;
  logic [4:0]         read_addr;

  assign host_read   = bus_rd && host_valid;
  assign repair_read = bad_any && !bus_rd && !bus_wr && !repair_pending && !walk.init;
  assign walk_read   = !bus_rd && !bus_wr && !repair_read && !walk.init;
  assign read_addr   = host_read ? host_entry : repair_read ? repair_entry : walk.entry;

  (* ram_style = "distributed" *) logic [27:0] shadow_a [ENTRIES];
  (* ram_style = "distributed" *) logic [27:0] shadow_b [ENTRIES];   // inverted

  always_ff @(posedge clk)
    if (load) begin
      shadow_a[load_entry] <= load_word;
      shadow_b[load_entry] <= ~load_word;
    end

  // SHADOW READ
  // The words are registered as read, and judged by their parity in the next clock.
  logic [27:0] read_a, read_b;
  logic        read_host, read_repair, read_walk;

  always_ff @(posedge clk) begin
    read_a      <= shadow_a[read_addr];
    read_b      <= ~shadow_b[read_addr];
    read_entry  <= read_addr;
    read_host   <= host_read;
    read_repair <= repair_read;
    read_walk   <= walk_read;
    if (rst_settings) begin
      read_host   <= 1'b0;
      read_repair <= 1'b0;
      read_walk   <= 1'b0;
    end
  end

  logic a_good, b_good;
  assign a_good    = ^read_a == 1'b0;
  assign b_good    = ^read_b == 1'b0;
  assign good_word = a_good ? read_a : read_b;

  // A word that fails in one copy is rewritten from the other, unless the host writes then.
  assign fix_write = read_walk && a_good != b_good && !bus_wr && !walk.init;

  // REPAIR
  // The lowest entry with a failing flop copy is read from the shadow in a clock without a
  // host read and written back in the next, unless the host writes then. The entry is found
  // before the register, so the read address takes no priority chain.
  logic [4:0] lowest_bad;

  always_comb begin
    lowest_bad = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (entry_bad[i]) lowest_bad = 5'(i);
  end

  logic shadow_lost;
  assign shadow_lost  = (read_repair || read_host) && !a_good && !b_good;
  assign staged_lost  = shadow_lost && read_entry[4];
  assign repair_write = read_repair && !bus_wr && (a_good || b_good);

  always_ff @(posedge clk) begin
    bad_any        <= entry_bad != '0;
    repair_entry   <= lowest_bad;
    repair_pending <= repair_read;
    if (rst_settings) begin
      bad_any        <= 1'b0;
      repair_entry   <= '0;
      repair_pending <= 1'b0;
    end
  end

  // UNCORRECTABLE EVENTS
  // A refused commit, or a repair that finds both shadow copies failing, is reported as a
  // disagreement that outlasts the fault monitor's 16-clock limit, so it is counted as
  // uncorrectable and sets the fault bit.
  localparam int REPORT_CLOCKS = 20;

  logic [4:0] report;

  hmd_tmr_reg #(.W(5)) u_report (
    .clk, .rst, .en(1'b1),
    .d(commit_refused || shadow_lost ? 5'(REPORT_CLOCKS) : report != '0 ? report - 5'd1 : '0),
    .q(report), .mismatch(mismatches[2])
  );

  assign mismatch = |mismatches || |pose_mismatch || report != '0 || entry_bad != '0 || fix_write;

  // READ BACK
  // The bus holds its address through the read and the master takes the word four clocks after
  // bus_rd, so the word is held here from two clocks after the read up to the next read.
  always_ff @(posedge clk) begin
    if (bus_rd)    rdata <= bus_rd && in_range && offset == 8'h29 ? 32'(pose_serial) : '0;
    if (read_host) rdata <= 32'(good_word[26:0]);
    if (rst)       rdata <= '0;
  end

endmodule
