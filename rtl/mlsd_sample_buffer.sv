// The sample ring holds 512 beats in eight banks, beat position p in bank
// p mod 8 at row p / 8. Engines read it in pairs of adjacent beats, which
// always fall in two different banks, and at most one engine requests a pair
// in a cycle. Beat 0 of the pair comes out on bus 0 and beat 1 on bus 1 two
// cycles after the request, straight from the macro outputs.
module mlsd_sample_buffer
  import mlsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     wr_valid,
  input  logic [8:0]               wr_pos,
  input  logic [63:0]              wr_data,

  input  logic [NUM_ENGINES-1:0]   rd_req,
  input  logic [NUM_ENGINES*9-1:0] rd_pos,
  input  logic [NUM_ENGINES*2-1:0] rd_beat_en,
  input  logic [NUM_ENGINES*2-1:0] rd_copy,

  output logic [1:0]               rbus_valid,
  output logic [1:0]               rbus_copy,
  output logic [8:0]               rbus_pos0,
  output logic [8:0]               rbus_pos1,
  output logic [63:0]              rbus_data0,
  output logic [63:0]              rbus_data1
);

  localparam int NUM_BANKS = 8;

  // Request merge. The engines hold their fields between requests, so each
  // is masked by its own rd_req before the OR.
  logic [8:0] request_pos;
  logic [1:0] request_enable;
  logic [1:0] request_copy;
  logic [8:0] second_pos;

  always_comb begin
    request_pos = '0;
    request_enable = '0;
    request_copy = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      request_pos = request_pos | (rd_pos[9*e +: 9] & {9{rd_req[e]}});
      request_enable = request_enable | (rd_beat_en[2*e +: 2] & {2{rd_req[e]}});
      request_copy = request_copy | (rd_copy[2*e +: 2] & {2{rd_req[e]}});
    end
  end

  assign second_pos = request_pos + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(rd_req))
        else $error("mlsd_sample_buffer: two engines request in one cycle: %b", rd_req);
    end
  end

  // Banks
  logic [63:0] bank_data [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic        write_enable;
    logic [5:0]  write_row;
    logic [63:0] write_data;
    logic        read_enable;
    logic [5:0]  read_row;
    logic        write_hit;
    logic        first_hit;
    logic        second_hit;

    assign write_hit = wr_valid && wr_pos[2:0] == 3'(b);
    assign first_hit = request_enable[0] && request_pos[2:0] == 3'(b);
    assign second_hit = request_enable[1] && second_pos[2:0] == 3'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        write_enable <= write_hit;
        read_enable <= first_hit || second_hit;
      end
      if (write_hit) begin
        write_row <= wr_pos[8:3];
        write_data <= wr_data;
      end
      if (first_hit) begin
        read_row <= request_pos[8:3];
      end else if (second_hit) begin
        read_row <= second_pos[8:3];
      end
    end

    mlsd_ram_64x64 u_ram (
      .clk   (clk),
      .rst   (rst),
      .wen   (write_enable),
      .waddr (write_row),
      .wdata (write_data),
      .wmask ({64{1'b1}}),
      .ren   (read_enable),
      .raddr (read_row),
      .rdata (bank_data[b])
    );
  end

  // Bus pipeline
  logic       read_valid [2];
  logic [1:0] read_copy;
  logic [8:0] read_pos;
  logic [2:0] read_bank [2];
  logic [1:0] bus_valid;
  logic [1:0] bus_copy;
  logic [8:0] bus_pos;
  logic [NUM_BANKS-1:0] bus_select [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      bus_valid <= '0;
      bus_select[0] <= '0;
      bus_select[1] <= '0;
    end else begin
      read_valid[0] <= request_enable[0];
      read_valid[1] <= request_enable[1];
      bus_valid <= {read_valid[1], read_valid[0]};
      bus_select[0] <= read_valid[0] ? NUM_BANKS'(1) << read_bank[0] : '0;
      bus_select[1] <= read_valid[1] ? NUM_BANKS'(1) << read_bank[1] : '0;
    end
    read_copy <= request_copy & request_enable;
    read_pos <= request_pos;
    read_bank[0] <= request_pos[2:0];
    read_bank[1] <= second_pos[2:0];
    bus_copy <= read_copy;
    bus_pos <= read_pos;
  end

  // Bus outputs
  always_comb begin
    rbus_data0 = '0;
    rbus_data1 = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rbus_data0 = rbus_data0 | (bank_data[b] & {64{bus_select[0][b]}});
      rbus_data1 = rbus_data1 | (bank_data[b] & {64{bus_select[1][b]}});
    end
  end

  assign rbus_valid = bus_valid;
  assign rbus_copy = bus_copy & bus_valid;
  assign rbus_pos0 = bus_pos;
  assign rbus_pos1 = bus_pos + 9'd1;

endmodule
