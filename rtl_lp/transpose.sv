// Transpose buffer

module transpose (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        resync,
  input  logic [1:0]  slot_cycle,
  input  logic        event_valid,
  input  logic [1:0]  event_phase,
  input  logic [15:0] tower0,
  input  logic [15:0] tower1,
  input  logic [15:0] tower2,
  input  logic [15:0] tower3,
  output logic [63:0] read_data,
  output logic [3:0]  read_load,
  output logic        read_valid,
  output logic        read_first
);

  logic [3:0]  schedule_time;
  logic        tag_valid;
  logic        write_valid;
  logic [63:0] write_word;
  logic [3:0]  write_addr;
  logic        write_bank;
  logic [1:0]  read_stream;
  logic [1:0]  read_ring;
  logic [3:0]  read_addr;
  logic        read_bank;
  logic        read_fire;
  logic [11:0] entry_valid;
  logic [1:0]  stream_q;
  logic        bank_q;
  logic        bank0_enable;
  logic        bank0_write;
  logic [63:0] bank0_wdata;
  logic [5:0]  bank0_addr;
  logic [63:0] bank0_rdata;
  logic        bank1_enable;
  logic        bank1_write;
  logic [63:0] bank1_wdata;
  logic [5:0]  bank1_addr;
  logic [63:0] bank1_rdata;

  // Count the schedule time t mod 12
  // Slot cycle 2 of the read slot loads 3b - 1 for event b, so that its ring-0 word is written
  // at t = 3b two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_time <= 4'd0;
    end else if (slot_cycle == 2'd2 && event_valid) begin
      case (event_phase)
        2'd0:    schedule_time <= 4'd11;
        2'd1:    schedule_time <= 4'd2;
        2'd2:    schedule_time <= 4'd5;
        default: schedule_time <= 4'd8;
      endcase
    end else if (schedule_time == 4'd11) begin
      schedule_time <= 4'd0;
    end else begin
      schedule_time <= schedule_time + 4'd1;
    end
  end

  // Carry the event valid bit with the rings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (resync) begin
      tag_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (slot_cycle == 2'd2) begin
        tag_valid <= event_valid;
      end
      write_valid <= tag_valid;
    end
  end

  // Write the ring word at address t mod 12
  assign write_word = {tower3, tower2, tower1, tower0};
  assign write_addr = schedule_time;

  // Look up the read of this time
  always_comb begin
    case (schedule_time)
      4'd0:    {read_stream, read_ring} = {2'd2, 2'd1};
      4'd1:    {read_stream, read_ring} = {2'd1, 2'd2};
      4'd2:    {read_stream, read_ring} = {2'd0, 2'd0};
      4'd3:    {read_stream, read_ring} = {2'd3, 2'd1};
      4'd4:    {read_stream, read_ring} = {2'd2, 2'd2};
      4'd5:    {read_stream, read_ring} = {2'd1, 2'd0};
      4'd6:    {read_stream, read_ring} = {2'd0, 2'd1};
      4'd7:    {read_stream, read_ring} = {2'd3, 2'd2};
      4'd8:    {read_stream, read_ring} = {2'd2, 2'd0};
      4'd9:    {read_stream, read_ring} = {2'd1, 2'd1};
      4'd10:   {read_stream, read_ring} = {2'd0, 2'd2};
      default: {read_stream, read_ring} = {2'd3, 2'd0};
    endcase
  end

  assign read_addr = {read_stream, 2'b00} - {2'b00, read_stream} + {2'b00, read_ring};

  // Place each word in bank P(t mod 6) with P = 0, 1, 1, 1, 0, 0
  function automatic logic bank_of(input logic [3:0] time_mod12);
    case (time_mod12)
      4'd1, 4'd2, 4'd3, 4'd7, 4'd8, 4'd9: bank_of = 1'b1;
      default:                            bank_of = 1'b0;
    endcase
  endfunction

  assign write_bank = bank_of(write_addr);
  assign read_bank = bank_of(read_addr);

  always_comb begin
    read_fire = 1'b0;
    for (int index = 0; index < 12; index++) begin
      if (read_addr == 4'(index)) begin
        read_fire = entry_valid[index];
      end
    end
  end

  // Keep a valid bit for every stored word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 12'd0;
    end else if (resync) begin
      entry_valid <= 12'd0;
    end else begin
      for (int index = 0; index < 12; index++) begin
        if (write_addr == 4'(index)) begin
          entry_valid[index] <= write_valid;
        end
      end
    end
  end

  // Drive both banks
  assign bank0_write = write_valid & ~write_bank;
  assign bank1_write = write_valid & write_bank;
  assign bank0_enable = bank0_write | (read_fire & ~read_bank);
  assign bank1_enable = bank1_write | (read_fire & read_bank);
  assign bank0_addr = {2'b00, write_bank ? read_addr : write_addr};
  assign bank1_addr = {2'b00, write_bank ? write_addr : read_addr};

  // Show each bank the ring word only in its own write cycles
  // A bank reads its data input only when it writes, so the word is zero at
  // the other bank and between writes.
  assign bank0_wdata = write_word & {64{bank0_write}};
  assign bank1_wdata = write_word & {64{bank1_write}};

  tp_ram u_bank0 (
    .clk    (clk),
    .enable (bank0_enable),
    .write  (bank0_write),
    .addr   (bank0_addr),
    .wdata  (bank0_wdata),
    .rdata  (bank0_rdata)
  );

  tp_ram u_bank1 (
    .clk    (clk),
    .enable (bank1_enable),
    .write  (bank1_write),
    .addr   (bank1_addr),
    .wdata  (bank1_wdata),
    .rdata  (bank1_rdata)
  );

  // Register the read tags for the stream load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      stream_q <= 2'd0;
      bank_q <= 1'b0;
    end else begin
      read_valid <= read_fire & ~resync;
      read_first <= (read_ring == 2'd0);
      stream_q <= read_stream;
      bank_q <= read_bank;
    end
  end

  // Pass the read word to the stream whose slot it is
  assign read_data = bank_q ? bank1_rdata : bank0_rdata;
  assign read_load[0] = (stream_q == 2'd0);
  assign read_load[1] = (stream_q == 2'd1);
  assign read_load[2] = (stream_q == 2'd2);
  assign read_load[3] = (stream_q == 2'd3);

  // Check the bank pattern and the slot rule
  // The word compare is exact in four states, because flagged towers may carry unknown energies.
  bank_apart: assert property (@(posedge clk) disable iff (!rst_n) write_bank != read_bank);
  ring0_word: assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && $past(read_ring) == 2'd0 |-> $past(write_valid, 3) && $past(write_addr, 3) == $past(read_addr) && read_data === $past(write_word, 3));
  ring1_word: assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && $past(read_ring) == 2'd1 |-> $past(write_valid, 6) && $past(write_addr, 6) == $past(read_addr) && read_data === $past(write_word, 6));
  ring2_word: assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && $past(read_ring) == 2'd2 |-> $past(write_valid, 9) && $past(write_addr, 9) == $past(read_addr) && read_data === $past(write_word, 9));

endmodule
