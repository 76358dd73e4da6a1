// Queue of 64 lane records that takes up to four records a cycle in slot order.
module mpm_match_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  record_valid,
  input  wire [91:0] record_data,
  output wire        room,
  output wire        room_low,     // status event: room was low in the cycle before
  output wire        head_valid,
  output wire [22:0] head_data,
  input  wire        pop
);

  // Position p sits in bank p mod 4, so the records of one cycle land in
  // four different banks and each bank takes at most one of them.

  reg [5:0]  write_address;
  reg [15:0] next_row;   // one-hot
  reg [3:0]  next_bank;  // one-hot
  reg [6:0]  count;
  reg        room_reg;
  reg        head_valid_reg;
  reg        more_reg;
  reg [22:0] head_reg;

  // RANKS

  wire [1:0] rank1  = {1'b0, record_valid[0]};
  wire [1:0] rank2  = rank1 + {1'b0, record_valid[1]};
  wire [1:0] rank3  = rank2 + {1'b0, record_valid[2]};
  wire [2:0] number = {1'b0, rank3} + {2'b00, record_valid[3]};

  // BANK WRITE

  // a bank below the write address takes its record in the next row
  wire [3:0] wrapped = {1'b0, write_address[1:0] > 2'd2, write_address[1:0] > 2'd1, write_address[1:0] != 2'd0};

  wire [4*23-1:0] bank_data;
  wire [3:0]      bank_write;
  wire [63:0]     entry_write;

  genvar b;
  genvar r;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      localparam [1:0] BANK = b;

      wire [1:0] offset = BANK - write_address[1:0];
      wire [3:0] row    = write_address[5:2] + {3'b000, wrapped[b]};
      wire [3:0] select;

      assign select[0] = record_valid[0] & (offset == 2'd0);
      assign select[1] = record_valid[1] & (offset == rank1);
      assign select[2] = record_valid[2] & (offset == rank2);
      assign select[3] = record_valid[3] & (offset == rank3);

      assign bank_write[b]          = |select;
      assign bank_data[b*23 +: 23]  = ({23{select[0]}} & record_data[22:0])
                                    | ({23{select[1]}} & record_data[45:23])
                                    | ({23{select[2]}} & record_data[68:46])
                                    | ({23{select[3]}} & record_data[91:69]);

      for (r = 0; r < 16; r = r + 1) begin : entry
        localparam [3:0] ROW = r;

        assign entry_write[4*r+b] = bank_write[b] & (row == ROW);
      end
    end
  endgenerate

  // ENTRIES

  wire [64*23-1:0] entries;

  genvar p;
  generate
    for (p = 0; p < 64; p = p + 1) begin : position
      wire        entry_clk;
      reg  [22:0] record;

      mpm_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[p]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        record <= bank_data[(p%4)*23 +: 23];
      end

      assign entries[p*23 +: 23] = record;
    end
  endgenerate

  // HEAD

  // The head is a register of its own, so that the merge reads it without
  // the entry multiplexer in its path. It takes the oldest record behind it
  // from the entries, or straight from the lane when none waits there. The
  // pointer to that record is kept one-hot, by row and by bank.
  wire [4*23-1:0] bank_stored;

  genvar h;
  generate
    for (b = 0; b < 4; b = b + 1) begin : read_bank
      wire [16*23-1:0] partial;

      assign partial[22:0] = {23{next_row[0]}} & entries[b*23 +: 23];

      for (h = 1; h < 16; h = h + 1) begin : row
        assign partial[h*23 +: 23] = partial[(h-1)*23 +: 23] | ({23{next_row[h]}} & entries[(4*h+b)*23 +: 23]);
      end

      assign bank_stored[b*23 +: 23] = partial[15*23 +: 23];
    end
  endgenerate

  wire [22:0] stored = ({23{next_bank[0]}} & bank_stored[22:0])
                     | ({23{next_bank[1]}} & bank_stored[45:23])
                     | ({23{next_bank[2]}} & bank_stored[68:46])
                     | ({23{next_bank[3]}} & bank_stored[91:69]);

  wire [22:0] arriving = record_valid[0] ? record_data[22:0]
                       : record_valid[1] ? record_data[45:23]
                       : record_valid[2] ? record_data[68:46]
                       : record_data[91:69];

  wire refill      = !head_valid_reg | pop;
  wire from_store  = refill & more_reg;
  wire from_lane   = refill & !more_reg & (|record_valid);
  wire head_loaded = from_store | from_lane;

  wire head_clk;

  mpm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_loaded),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_reg <= more_reg ? stored : arriving;
  end

  // POINTERS AND ROOM

  // The valid bits arrive late from the lane and the pop late from the
  // merge, so every outcome is formed from the registers first and the late
  // signals only select one.
  wire [6:0] count_kept   [0:4];
  wire [6:0] count_popped [0:4];
  wire [5:0] address_next [0:4];
  wire [4:0] room_kept;
  wire [4:0] room_popped;
  wire [4:0] valid_kept;
  wire [4:0] valid_popped;
  wire [4:0] more_kept;
  wire [4:0] more_popped;

  genvar n;
  generate
    for (n = 0; n < 5; n = n + 1) begin : outcome
      assign count_kept[n]   = count + n;
      assign count_popped[n] = count + n - 1;
      assign address_next[n] = write_address + n;
      assign room_kept[n]    = (count <= 32 - n);
      assign room_popped[n]  = (count <= 33 - n);
      assign valid_kept[n]   = (count + n >= 1);
      assign valid_popped[n] = (count + n >= 2);
      assign more_kept[n]    = (count + n >= 2);
      assign more_popped[n]  = (count + n >= 3);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_address  <= 6'd0;
      next_row       <= 16'd1;
      next_bank      <= 4'd1;
      count          <= 7'd0;
      room_reg       <= 1'b0;
      head_valid_reg <= 1'b0;
      more_reg       <= 1'b0;
    end else begin
      write_address <= address_next[number];
      if (head_loaded) begin
        next_bank <= {next_bank[2:0], next_bank[3]};
      end
      if (head_loaded && next_bank[3]) begin
        next_row <= {next_row[14:0], next_row[15]};
      end
      if (pop) begin
        count          <= count_popped[number];
        room_reg       <= room_popped[number];
        head_valid_reg <= valid_popped[number];
        more_reg       <= more_popped[number];
      end else begin
        count          <= count_kept[number];
        room_reg       <= room_kept[number];
        head_valid_reg <= valid_kept[number];
        more_reg       <= more_kept[number];
      end
    end
  end

  // STATUS EVENT
  // The room signal low, registered here beside the queue, since the top's
  // ring node that counts it stands across the spine.
  reg room_low_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      room_low_reg <= 1'b0;
    end else begin
      room_low_reg <= !room_reg;
    end
  end

  assign room       = room_reg;
  assign room_low   = room_low_reg;
  assign head_valid = head_valid_reg;
  assign head_data  = head_reg;

endmodule
