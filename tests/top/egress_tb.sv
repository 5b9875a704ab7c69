// Unit testbench of osu_egress against a 20-stage model of the slice pipeline.
`timescale 1ns/1ps
module egress_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.5 clk = ~clk;

  reg          link_active = 1'b0;
  reg          disp_valid = 1'b0;
  reg          disp_half = 1'b0;
  reg  [23:0]  disp_flit_offset = 24'd0;
  wire [7:0]   out_valid;
  wire [511:0] out_state;
  wire [127:0] out_weight;
  wire         st_out_valid;
  reg          st_out_ready = 1'b1;
  wire [511:0] st_out_data;
  wire [24:0]  st_out_offset;
  wire         ag_valid;
  wire [255:0] ag_data;
  wire [23:0]  ag_offset;
  reg          ag_credit = 1'b0;
  wire         advance;
  wire [7:0]   advance_slice;
  wire         egress_idle;

  osu_egress dut (
    .clk (clk), .rst (rst), .scan_en (1'b0), .link_active (link_active),
    .disp_valid (disp_valid), .disp_half (disp_half), .disp_flit_offset (disp_flit_offset),
    .out_valid (out_valid), .out_state (out_state), .out_weight (out_weight),
    .st_out_valid (st_out_valid), .st_out_ready (st_out_ready), .st_out_data (st_out_data),
    .st_out_offset (st_out_offset),
    .ag_valid (ag_valid), .ag_data (ag_data), .ag_offset (ag_offset), .ag_credit (ag_credit),
    .advance (advance), .advance_slice (advance_slice), .egress_idle (egress_idle)
  );

  // SLICE PIPELINE MODEL
  function automatic [63:0] element(input [24:0] beat, input integer i);
    element = {beat, 7'(i), 32'h5a5a0000 ^ {7'd0, beat}};
  endfunction

  function automatic [15:0] weight(input [24:0] beat, input integer i);
    weight = beat[12:0] * 8 + i;
  endfunction

  reg [25:0] pipe [0:19];   // valid, beat offset
  integer k;
  initial for (k = 0; k < 20; k = k + 1) pipe[k] = 26'd0;

  always @(posedge clk) begin
    if (rst | advance_slice[3]) begin
      for (k = 19; k > 0; k = k - 1)
        pipe[k] <= rst ? 26'd0 : pipe[k-1];
      pipe[0] <= rst ? 26'd0 : {disp_valid, disp_flit_offset, disp_half};
    end
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_out
      assign out_valid[g]           = pipe[19][25];
      assign out_state[64*g +: 64]  = element(pipe[19][24:0], g);
      assign out_weight[16*g +: 16] = weight(pipe[19][24:0], g);
    end
  endgenerate

  // DISPATCH MODEL
  integer next_flit = 0;
  integer flits_to_send = 0;
  integer gap_pct = 0;
  reg     second = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
      second     <= 1'b0;
    end else if (advance) begin
      if (second) begin
        disp_valid <= 1'b1;
        disp_half  <= 1'b1;
        second     <= 1'b0;
        next_flit  <= next_flit + 1;
      end else if (flits_to_send > 0 && ($urandom % 100) >= gap_pct) begin
        disp_valid       <= 1'b1;
        disp_half        <= 1'b0;
        disp_flit_offset <= 24'(next_flit * 7 + 3);
        second           <= 1'b1;
        flits_to_send    <= flits_to_send - 1;
      end else begin
        disp_valid <= 1'b0;
      end
    end
  end

  // CHECKERS
  integer errors = 0;
  integer st_seen = 0;
  integer ag_seen = 0;
  integer credits_given = 0;
  reg     held_valid = 1'b0;
  reg [536:0] held;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && !(st_out_valid && {st_out_offset, st_out_data} == held)) begin
        $display("ERROR: st_out changed before ready at %0t", $time);
        errors = errors + 1;
      end
      held_valid = st_out_valid && !st_out_ready;
      held = {st_out_offset, st_out_data};
      if (st_out_valid && st_out_ready) begin
        if (st_out_offset != 25'((st_seen / 2) * 14 + 6 + (st_seen % 2))) begin
          $display("ERROR: beat %0d offset %h", st_seen, st_out_offset);
          errors = errors + 1;
        end
        for (k = 0; k < 8; k = k + 1)
          if (st_out_data[64*k +: 64] != element(st_out_offset, k)) begin
            $display("ERROR: beat %0d element %0d data", st_seen, k);
            errors = errors + 1;
          end
        st_seen = st_seen + 1;
      end
      if (ag_valid) begin
        if (ag_offset != 24'(ag_seen * 7 + 3)) begin
          $display("ERROR: flit %0d offset %h", ag_seen, ag_offset);
          errors = errors + 1;
        end
        for (k = 0; k < 16; k = k + 1)
          if (ag_data[16*k +: 16] != weight({ag_offset, k[3]}, k % 8)) begin
            $display("ERROR: flit %0d weight %0d", ag_seen, k);
            errors = errors + 1;
          end
        ag_seen = ag_seen + 1;
        if (ag_seen > credits_given) begin
          $display("ERROR: flit %0d sent without a credit", ag_seen);
          errors = errors + 1;
        end
      end
    end
  end

  // PORT REGISTER LOADS
  // Each beat is loaded into one of the two port registers exactly once, so
  // that a stalled port clocks neither register.
  integer port_loads = 0;

  always @(posedge dut.g_st_port[0].port_clk) if (!rst) port_loads = port_loads + 1;
  always @(posedge dut.g_st_port[1].port_clk) if (!rst) port_loads = port_loads + 1;

  // STIMULUS
  integer ready_pct = 100;
  integer credit_pct = 0;

  always @(posedge clk) begin
    st_out_ready <= ($urandom % 100) < ready_pct;
    if (credit_pct > 0) begin
      if (($urandom % 100) < credit_pct) begin
        ag_credit <= 1'b1;
        if (link_active)
          credits_given = credits_given + 1;
      end else begin
        ag_credit <= 1'b0;
      end
    end
  end

  task automatic give_credits(input integer n);
    integer j;
    for (j = 0; j < n; j = j + 1) begin
      @(posedge clk);
      ag_credit <= 1'b1;
      if (link_active)
        credits_given = credits_given + 1;
    end
    @(posedge clk);
    ag_credit <= 1'b0;
  endtask

  task automatic drain(input integer limit);
    integer j;
    j = 0;
    while ((flits_to_send > 0 || second || !egress_idle) && j < limit) begin
      @(posedge clk);
      j = j + 1;
    end
    if (j >= limit) begin
      $display("ERROR: no drain after %0d cycles", limit);
      errors = errors + 1;
    end
    repeat (4) @(posedge clk);
  endtask

  integer start_cycle;
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // credits before the link is up are ignored
    give_credits(5);
    link_active <= 1'b1;
    repeat (2) @(posedge clk);

    // full rate
    give_credits(255);
    give_credits(40);
    repeat (4) @(posedge clk);
    start_cycle = cycle;
    flits_to_send = 200;
    drain(2000);
    $display("full rate: %0d flits in %0d cycles", ag_seen, cycle - start_cycle);
    if (cycle - start_cycle > 2 * 200 + 40) begin
      $display("ERROR: full rate too slow");
      errors = errors + 1;
    end

    // 255 credits at most, the rest waits
    credits_given = ag_seen + 55;
    flits_to_send = 60;
    repeat (400) @(posedge clk);
    if (ag_seen != 255) begin
      $display("ERROR: %0d flits sent on 255 credits", ag_seen);
      errors = errors + 1;
    end
    give_credits(5);
    drain(2000);

    // random stalls on both ports
    ready_pct = 40;
    credit_pct = 30;
    gap_pct = 20;
    flits_to_send = 400;
    drain(20000);
    ready_pct = 100;
    credit_pct = 60;
    gap_pct = 0;
    flits_to_send = 200;
    drain(20000);
    ready_pct = 10;
    credit_pct = 5;
    flits_to_send = 100;
    drain(40000);

    if (st_seen != 2 * ag_seen || ag_seen != next_flit) begin
      $display("ERROR: %0d beats, %0d flits, %0d dispatched", st_seen, ag_seen, next_flit);
      errors = errors + 1;
    end
    if (port_loads != st_seen) begin
      $display("ERROR: %0d port register loads for %0d beats", port_loads, st_seen);
      errors = errors + 1;
    end
    $display("beats %0d flits %0d port loads %0d", st_seen, ag_seen, port_loads);
    if (errors == 0)
      $display("EGRESS PASS");
    else
      $display("EGRESS FAIL %0d", errors);
    $finish;
  end

endmodule
