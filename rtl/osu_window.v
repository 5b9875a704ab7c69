// State-in port, slice write register, window base and slots.
module osu_window (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         link_active,

  input  wire         step_start,
  input  wire [17:0]  step_first,
  input  wire [18:0]  step_num,

  input  wire         st_in_valid,
  input  wire [511:0] st_in_data,
  output reg          st_in_ready,

  input  wire [7:0]   wr_ready,
  output wire [7:0]   wr_valid,
  output wire [79:0]  wr_addr,
  output wire [511:0] wr_data,

  input  wire         advance,
  input  wire         disp_valid,
  input  wire         disp_half,
  input  wire [23:0]  disp_flit_offset,

  output reg          win_open,
  output reg  [17:0]  win_base,
  output reg  [4:0]   win_left,
  output wire [63:0]  win_beats,
  output reg          win_retire,
  output reg          window_done
);

  // WINDOW BASE AND RETIREMENT
  reg  [18:0] chunks_left;
  reg  [6:0]  reads_done [0:7];    // reads of the slot's chunk that have passed S1

  wire [2:0]  base_slot = win_base[2:0];
  wire [18:0] chunks_left_next = chunks_left - 19'd1;

  always @(posedge clk) begin
    if (rst) begin
      win_open <= 1'b0;
      win_base <= 18'd0;
      chunks_left <= 19'd0;
      win_left <= 5'd0;
      win_retire <= 1'b0;
      window_done <= 1'b0;
    end else if (step_start) begin
      win_open <= 1'b1;
      win_base <= step_first;
      chunks_left <= step_num;
      win_left <= (step_num[18:4] != 15'd0) ? 5'd16 : step_num[4:0];
      win_retire <= 1'b0;
      window_done <= 1'b0;
    end else begin
      win_retire <= ~win_retire & win_open & reads_done[base_slot][6];
      if (win_retire) begin
        win_base <= win_base + 18'd1;
        chunks_left <= chunks_left_next;
        win_left <= (chunks_left_next[18:4] != 15'd0) ? 5'd16 : chunks_left_next[4:0];
        win_open <= (chunks_left_next != 19'd0);
        window_done <= (chunks_left_next == 19'd0);
      end
    end
  end

  // READ TOKENS
  // The second half of a flit is its last read. It is followed through S0 and S1 at advance edges and counted
  // the cycle after it has passed S1, when its bank read has been issued.
  reg       token0_valid;
  reg [2:0] token0_slot;
  reg       token1_valid;
  reg [2:0] token1_slot;

  always @(posedge clk) begin
    if (rst) begin
      token0_valid <= 1'b0;
      token1_valid <= 1'b0;
    end else if (advance) begin
      token0_valid <= disp_valid & disp_half;
      token1_valid <= token0_valid;
    end else begin
      token1_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      token0_slot <= disp_flit_offset[8:6];
      token1_slot <= token0_slot;
    end
  end

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot_reads
      wire clear = win_retire & (base_slot == s);
      wire count = token1_valid & (token1_slot == s);

      always @(posedge clk) begin
        if (rst | step_start)
          reads_done[s] <= 7'd0;
        else if (clear | count)
          reads_done[s] <= (clear ? 7'd0 : reads_done[s]) + {6'd0, count};
      end
    end
  endgenerate

  // STATE-IN COUNTERS
  reg [6:0]  in_beat;      // next beat within its chunk
  reg [2:0]  in_slot;      // slot of the next beat's chunk
  reg [3:0]  in_ahead;     // chunk of the next beat minus the base
  reg [18:0] in_left;      // chunks not yet fully taken
  reg        in_all;

  // st_in_valid arrives late in the cycle, so every next state of a taken beat is prepared from registers
  // and the take only selects it. The kept wires stop synthesis from folding the take back into the adders.
  wire take = st_in_valid & st_in_ready;
  wire beat_last = (in_beat == 7'd127);

  (* keep *) wire [3:0]  ahead_idle = in_ahead - {3'd0, win_retire};
  (* keep *) wire [3:0]  ahead_taken = in_ahead + {3'd0, beat_last} - {3'd0, win_retire};
  (* keep *) wire        all_taken = in_all | (beat_last & (in_left == 19'd1));
  (* keep *) wire [6:0]  beat_taken = in_beat + 7'd1;
  (* keep *) wire [2:0]  slot_taken = beat_last ? in_slot + 3'd1 : in_slot;
  (* keep *) wire [18:0] left_taken = beat_last ? in_left - 19'd1 : in_left;

  // Reset and step start are folded into both next states, so that the take is the last select ahead of every
  // counter register. With the take ahead of the reset and start logic, the path from st_in_valid missed setup.
  (* keep *) wire [6:0]  beat_hold = (rst | step_start) ? 7'd0 : in_beat;
  (* keep *) wire [6:0]  beat_take = (rst | step_start) ? 7'd0 : beat_taken;
  (* keep *) wire [2:0]  slot_hold = rst ? 3'd0 : step_start ? step_first[2:0] : in_slot;
  (* keep *) wire [2:0]  slot_take = rst ? 3'd0 : step_start ? step_first[2:0] : slot_taken;
  (* keep *) wire [3:0]  ahead_hold = (rst | step_start) ? 4'd0 : ahead_idle;
  (* keep *) wire [3:0]  ahead_take = (rst | step_start) ? 4'd0 : ahead_taken;
  (* keep *) wire [18:0] left_hold = rst ? 19'd0 : step_start ? step_num : in_left;
  (* keep *) wire [18:0] left_take = rst ? 19'd0 : step_start ? step_num : left_taken;
  (* keep *) wire        all_hold = rst | (~step_start & in_all);
  (* keep *) wire        all_take = rst | (~step_start & all_taken);

  always @(posedge clk) begin
    in_beat <= take ? beat_take : beat_hold;
    in_slot <= take ? slot_take : slot_hold;
    in_ahead <= take ? ahead_take : ahead_hold;
    in_left <= take ? left_take : left_hold;
    in_all <= take ? all_take : all_hold;
  end

  // PORT REGISTER AND WRITE REGISTER
  // A beat waits in the port register while the write register waits for wr_ready, so st_in_ready is computed
  // from the occupancy after this edge and the port never takes a beat it cannot hold.
  reg         port_valid;
  reg [9:0]   port_addr;
  reg [511:0] port_data;
  reg         write_full;
  reg         write_valid;
  reg [9:0]   write_addr;
  reg [511:0] write_data;

  wire slices_ready = &wr_ready;
  wire write_free = ~write_full | write_valid;
  wire write_load = write_free & port_valid;
  wire write_full_next = write_load | (write_full & ~write_valid);
  wire write_valid_next = write_full_next & slices_ready;
  wire port_held = port_valid & ~write_load;
  wire [9:0] write_addr_next = write_load ? port_addr : write_addr;
  wire open_next = step_start | (win_open & ~(win_retire & (chunks_left == 19'd1)));
  wire write_room = ~write_full_next | write_valid_next;

  (* keep *) wire ready_idle = link_active & open_next & ~(~step_start & in_all) &
                               ~(~step_start & ahead_idle[3]) & (~port_held | write_room);
  (* keep *) wire ready_taken = link_active & open_next & ~(~step_start & all_taken) &
                                ~(~step_start & ahead_taken[3]) & write_room;

  (* keep *) wire valid_hold = ~rst & port_held;
  (* keep *) wire valid_take = ~rst;
  (* keep *) wire ready_hold = ~rst & ready_idle;
  (* keep *) wire ready_take = ~rst & ready_taken;

  always @(posedge clk) begin
    if (rst) begin
      write_full <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_full <= write_full_next;
      write_valid <= write_valid_next;
    end
  end

  always @(posedge clk) begin
    port_valid <= take ? valid_take : valid_hold;
    st_in_ready <= take ? ready_take : ready_hold;
  end

  wire port_clk;
  wire write_clk;

  // The port register loads at every edge where st_in_ready is high, taken or not, so that its clock gate
  // is enabled from a register. While st_in_ready is high the register is free, since a held beat moves on
  // at that edge, and a beat that was not taken leaves port_valid low.
  osu_icg u_port_icg (
    .clk     (clk),
    .enable  (st_in_ready),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always @(posedge port_clk) begin
    port_addr <= {in_slot, in_beat};
    port_data <= st_in_data;
  end

  osu_icg u_write_icg (
    .clk     (clk),
    .enable  (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always @(posedge write_clk) begin
    write_addr <= port_addr;
    write_data <= port_data;
  end

  assign wr_valid = {8{write_valid}};
  assign wr_addr = {8{write_addr}};
  assign wr_data = write_data;

  // SLOT BEAT COUNTS
  // A beat is counted at the edge where it is presented to the slices, which is at least two edges before the
  // dispatch register can load a read that depends on it.
  reg [7:0] beats [0:7];

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot_beats
      wire clear = win_retire & (base_slot == s);
      wire count = write_valid_next & (write_addr_next[9:7] == s);

      always @(posedge clk) begin
        if (rst | step_start)
          beats[s] <= 8'd0;
        else if (clear | count)
          beats[s] <= (clear ? 8'd0 : beats[s]) + {7'd0, count};
      end

      assign win_beats[8 * s +: 8] = beats[s];
    end
  endgenerate

endmodule
