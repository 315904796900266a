// Four-state check that no stream control output of burdekin is unknown after a one-cycle reset.
`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD = 9.765625;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  burdekin dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // SAMPLE STREAM
  // Inputs stay unknown until the reset cycle. The first beat is dropped by the block after reset.
  logic [63:0] beats [$];
  logic        lasts [$];
  logic [1:0]  users [$];

  task automatic queue_beat(input logic [63:0] data, input logic last, input logic [1:0] user);
    beats.push_back(data);
    lasts.push_back(last);
    users.push_back(user);
  endtask

  task automatic queue_traffic(input int frames);
    queue_beat(64'h0, 1'b1, 2'b00);
    queue_beat(64'hff, 1'b0, 2'b10);
    queue_beat(64'h34fb_3d27_1c51_04ed, 1'b0, 2'b00);
    queue_beat(64'h0ba7_000b_e64b_fe91, 1'b0, 2'b00);
    queue_beat(64'h00cb_0144_fc02_fe6e, 1'b0, 2'b00);
    queue_beat(64'hfffd_0010_fff7_ff8f, 1'b1, 2'b00);
    for (int frame = 0; frame < frames; frame++) begin
      queue_beat({$urandom, $urandom}, 1'b0, {1'b0, frame == 0});
      queue_beat({$urandom, $urandom}, 1'b1, 2'b00);
    end
  endtask

  int cycles;
  int frames;
  int taken;
  int records;
  int unknown;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (s_axis_tvalid && s_axis_tready) begin
        taken++;
        void'(beats.pop_front());
        void'(lasts.pop_front());
        void'(users.pop_front());
      end
      if (m_axis_tvalid && m_axis_tready)
        records++;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      s_axis_tvalid <= beats.size() != 0;
      s_axis_tdata <= beats.size() ? beats[0] : 64'h0;
      s_axis_tlast <= lasts.size() ? lasts[0] : 1'b0;
      s_axis_tuser <= users.size() ? users[0] : 2'b00;
      m_axis_tready <= $urandom_range(3) != 0;
    end
  end

  // CONTROL OUTPUTS
  logic checking = 1'b0;

  // Icarus gives $isunknown of a concatenation as 1 whatever its bits, so the bits are reduced instead.
  always @(negedge clk) begin
    if (checking && (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}) === 1'bx) begin
      unknown++;
      if (unknown <= 10)
        $display("XPROP %t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                 $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
    end
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    if (!$value$plusargs("frames=%d", frames)) frames = 200;
    queue_traffic(frames);

    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk);
    rst_n = 1'b1;

    // Outputs are judged from the first rising edge after the reset edge.
    @(posedge clk);
    #(PERIOD / 4) checking = 1'b1;
    repeat (cycles) @(negedge clk);

    $display("XPROP %0d cycles, %0d of %0d beats taken, %0d records taken, %0d cycles with an unknown control output",
             cycles, taken, 6 + 2 * frames, records, unknown);
    if (unknown == 0 && taken == 6 + 2 * frames && records > 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
