// Crossbar between the column requesters and the four working banks.
module bank_xbar #(
  parameter int READERS = 5,
  parameter int WRITERS = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // requesters
  input  logic [READERS-1:0]          rd_valid,
  input  logic [READERS-1:0][1:0]     rd_slot,
  input  logic [READERS-1:0][2:0]     rd_col,
  input  logic [READERS-1:0][2:0]     rd_row,
  output logic [READERS-1:0][63:0]    rd_data,
  input  logic [WRITERS-1:0]          wr_valid,
  input  logic [WRITERS-1:0][1:0]     wr_slot,
  input  logic [WRITERS-1:0][2:0]     wr_col,
  input  logic [WRITERS-1:0][2:0]     wr_row,
  input  logic [WRITERS-1:0][63:0]    wr_data,

  // banks
  output logic [3:0]                  bank_ren,
  output logic [3:0][5:0]             bank_raddr,
  input  logic [3:0][63:0]            bank_rdata,
  output logic [3:0]                  bank_wen,
  output logic [3:0][5:0]             bank_waddr,
  output logic [3:0][63:0]            bank_wdata
);

  // BANK MAP
  function automatic logic [1:0] bank_of(input logic [1:0] slot, input logic [2:0] col);
    return col[1:0] + {1'b0, col[2]} + slot;
  endfunction

  logic [READERS-1:0][1:0] rd_bank;
  logic [WRITERS-1:0][1:0] wr_bank;
  logic [3:0][READERS-1:0] rd_hit;
  logic [3:0][WRITERS-1:0] wr_hit;

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      rd_bank[r] = bank_of(rd_slot[r], rd_col[r]);
    end
    for (int w = 0; w < WRITERS; w++) begin
      wr_bank[w] = bank_of(wr_slot[w], wr_col[w]);
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < READERS; r++) begin
        rd_hit[b][r] = rd_valid[r] && (rd_bank[r] == 2'(b));
      end
      for (int w = 0; w < WRITERS; w++) begin
        wr_hit[b][w] = wr_valid[w] && (wr_bank[w] == 2'(b));
      end
    end
  end

  // BANK PORTS
  // The timetable gives each bank port at most one requester, so the selects are AND-OR.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ren[b]   = |rd_hit[b];
      bank_raddr[b] = '0;
      bank_wen[b]   = |wr_hit[b];
      bank_waddr[b] = '0;
      bank_wdata[b] = '0;
      for (int r = 0; r < READERS; r++) begin
        bank_raddr[b] = bank_raddr[b] | ({6{rd_hit[b][r]}} & {rd_slot[r], rd_col[r][2], rd_row[r]});
      end
      for (int w = 0; w < WRITERS; w++) begin
        bank_waddr[b] = bank_waddr[b] | ({6{wr_hit[b][w]}} & {wr_slot[w], wr_col[w][2], wr_row[w]});
        bank_wdata[b] = bank_wdata[b] | ({64{wr_hit[b][w]}} & wr_data[w]);
      end
    end
  end

  // READ RETURN
  logic [READERS-1:0][1:0] return_bank;

  always_ff @(posedge clk) begin
    return_bank <= rd_bank;
    for (int r = 0; r < READERS; r++) begin
      rd_data[r] <= bank_rdata[return_bank[r]];
    end
  end

  // PORT CHECKS
  for (genvar b = 0; b < 4; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) $countones(rd_hit[b]) <= 1)
      else $error("bank %0d: more than one read requester", b);
    assert property (@(posedge clk) disable iff (!rst_n) $countones(wr_hit[b]) <= 1)
      else $error("bank %0d: more than one write requester", b);
  end

endmodule
