// Control and status registers
module drx_regs
  import drx_top_pkg::*;
  import drx_tile_pkg::LANES;
(
  input  logic                        clk,
  input  logic [1:0]                  rst_n,
  input  logic                        aclk_phase,

  // requests from the slave, registers of the aclk domain
  input  logic                        write_request,
  input  logic [15:0]                 write_addr,
  input  logic [31:0]                 write_data,
  input  logic                        read_request,
  input  logic [15:0]                 read_addr,

  // replies to the slave
  output logic                        write_busy,
  output logic                        write_done,
  output logic                        write_error,
  output logic                        read_busy,
  output logic                        read_done,
  output logic                        read_error,
  output logic [31:0]                 read_result,

  // sequence timing
  input  logic                        strobe_next,
  input  logic                        strobe_decode,
  input  logic                        readout_open,
  input  logic                        swap_pending,
  input  logic [31:0]                 lost_count,
  input  logic [31:0]                 issued_count,
  output logic [6:0]                  rate,
  output logic [31:0]                 step,
  output logic                        swap_request,

  // coefficient store
  input  logic                        active_bank,
  output logic                        coef_write,
  output logic [7:0]                  coef_write_addr,
  output logic [63:0]                 coef_write_data,

  // tile configuration port, decode level
  output logic [NUM_TILES-1:0]        cfg_valid,
  output logic [4:0]                  cfg_addr,
  output logic [31:0]                 cfg_data,
  input  logic [NUM_TILES-1:0][31:0]  cfg_rdata
);

  localparam int TILE_COILS = 4 * LANES;
  localparam int NUM_COILS = TILE_COILS * NUM_TILES;
  localparam int RETURN_STAGES = 5;

  typedef enum logic [2:0] {
    WRITE_RATE,
    WRITE_STEP,
    WRITE_BANK,
    WRITE_COEF_LO,
    WRITE_COEF_HI,
    WRITE_SHADOW,
    WRITE_REFUSED
  } write_kind_t;

  typedef enum logic [3:0] {
    READ_ID,
    READ_STATUS,
    READ_LOST,
    READ_ISSUED,
    READ_RATE,
    READ_STEP,
    READ_BANK,
    READ_NCO,
    READ_REFUSED
  } read_kind_t;

  // west end, next to the slave
  logic                         west_write;
  logic                         west_read;
  logic [15:0]                  west_write_addr;
  logic [31:0]                  west_write_data;
  logic [15:0]                  west_read_addr;
  logic                         write_outstanding;
  logic                         write_reply;
  logic                         read_outstanding;
  logic                         read_reply;

  // hop to the centre and back
  logic                         hop_write;
  logic                         hop_read;
  logic [15:0]                  hop_write_addr;
  logic [31:0]                  hop_write_data;
  logic [15:0]                  hop_read_addr;
  logic                         hop_write_done;
  logic                         hop_write_error;
  logic                         hop_read_done;
  logic                         hop_read_error;
  logic [31:0]                  hop_read_result;

  // decoded requests
  write_kind_t                  write_kind_decoded;
  read_kind_t                   read_kind_decoded;
  logic [6:0]                   write_coil;
  logic [6:0]                   read_coil;

  // pending requests
  logic                         write_pending;
  write_kind_t                  write_kind;
  logic [7:0]                   write_index;
  logic [3:0]                   write_tile;
  logic [4:0]                   write_word;
  logic [31:0]                  write_value;
  logic                         read_pending;
  read_kind_t                   read_kind;
  logic [3:0]                   read_tile;
  logic [4:0]                   read_word;
  logic                         read_first;

  // serving
  logic [3:0]                   hold_count;
  logic                         shadow_hold;
  logic                         serve_write;
  logic                         serve_read;
  logic                         serve_nco_read;
  logic [31:0]                  register_value;
  logic [7:0]                   revision;
  logic [31:0]                  holding;
  logic                         centre_write_done;
  logic                         centre_write_error;
  logic                         centre_read_done;
  logic                         centre_read_error;
  logic [31:0]                  centre_read_result;

  // tile read return
  logic [RETURN_STAGES-1:0][NUM_TILES-1:0] return_select;
  logic [RETURN_STAGES-1:0]     return_track;
  logic [NUM_GROUPS-1:0][31:0]  group_result;
  logic                         group_track;
  logic [NUM_GROUPS-1:0][31:0]  group_hop;
  logic                         group_hop_track;
  logic [NUM_GROUPS-1:0][31:0]  group_next;
  logic [31:0]                  return_result;

  // take each request once, in the first clk cycle of its aclk cycle
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      west_write <= 1'b0;
      west_read <= 1'b0;
    end else begin
      west_write <= write_request & ~aclk_phase;
      west_read <= read_request & ~aclk_phase;
    end
  end

  always_ff @(posedge clk) begin
    west_write_addr <= write_addr;
    west_write_data <= write_data;
    west_read_addr <= read_addr;
  end

  // carry requests to the centre
  always_ff @(posedge clk) begin
    hop_write <= west_write;
    hop_read <= west_read;
    hop_write_addr <= west_write_addr;
    hop_write_data <= west_write_data;
    hop_read_addr <= west_read_addr;
  end

  // decode the write address
  assign write_coil = hop_write_addr[10:4];

  always_comb begin
    if (hop_write_addr == ADDR_RATE)
      write_kind_decoded = WRITE_RATE;
    else if (hop_write_addr == ADDR_STEP)
      write_kind_decoded = WRITE_STEP;
    else if (hop_write_addr == ADDR_BANK)
      write_kind_decoded = WRITE_BANK;
    else if (hop_write_addr[15:11] == COEF_BASE[15:11] && hop_write_addr[1:0] == 2'b00)
      write_kind_decoded = hop_write_addr[2] ? WRITE_COEF_HI : WRITE_COEF_LO;
    else if (hop_write_addr[15:11] == NCO_BASE[15:11] && hop_write_addr[3] == 1'b0
             && hop_write_addr[1:0] == 2'b00)
      write_kind_decoded = (32'(write_coil) < NUM_COILS) ? WRITE_SHADOW : WRITE_REFUSED;
    else
      write_kind_decoded = WRITE_REFUSED;
  end

  // decode the read address
  assign read_coil = hop_read_addr[10:4];

  always_comb begin
    if (hop_read_addr == ADDR_ID)
      read_kind_decoded = READ_ID;
    else if (hop_read_addr == ADDR_STATUS)
      read_kind_decoded = READ_STATUS;
    else if (hop_read_addr == ADDR_LOST)
      read_kind_decoded = READ_LOST;
    else if (hop_read_addr == ADDR_ISSUED)
      read_kind_decoded = READ_ISSUED;
    else if (hop_read_addr == ADDR_RATE)
      read_kind_decoded = READ_RATE;
    else if (hop_read_addr == ADDR_STEP)
      read_kind_decoded = READ_STEP;
    else if (hop_read_addr == ADDR_BANK)
      read_kind_decoded = READ_BANK;
    else if (hop_read_addr[15:11] == NCO_BASE[15:11] && hop_read_addr[1:0] == 2'b00)
      read_kind_decoded = (32'(read_coil) < NUM_COILS) ? READ_NCO : READ_REFUSED;
    else
      read_kind_decoded = READ_REFUSED;
  end

  // Shadow writes wait from the cycle before a strobe decode until eleven
  // cycles after it, so that no write lands while the lanes copy the words.
  assign shadow_hold = strobe_next | strobe_decode | (hold_count != 4'd0);

  // Serve in arrival order, the write first when both arrive together. A
  // read waits one cycle after a write, so that it sees the swap request
  // that the write leaves in the sequence timing.
  assign serve_write = write_pending & ~(read_pending & read_first)
                     & ~(write_kind == WRITE_SHADOW && shadow_hold);
  assign serve_read = read_pending & (~write_pending | read_first) & ~centre_write_done;
  assign serve_nco_read = serve_read && read_kind == READ_NCO;

  // hold pending requests
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      read_first <= 1'b0;
      hold_count <= 4'd0;
    end else begin
      if (hop_write)
        write_pending <= 1'b1;
      else if (serve_write)
        write_pending <= 1'b0;

      if (hop_read)
        read_pending <= 1'b1;
      else if (serve_read)
        read_pending <= 1'b0;

      if (hop_read)
        read_first <= ~hop_write & ~(write_pending & ~serve_write);
      else if (serve_read)
        read_first <= 1'b0;

      if (strobe_decode)
        hold_count <= 4'(SHADOW_HOLD - 2);
      else if (hold_count != 4'd0)
        hold_count <= hold_count - 4'd1;
    end
  end

  // The slave holds a request's address and data until the reply, so the
  // decoded request follows the hop registers without an enable.
  always_ff @(posedge clk) begin
    write_kind <= write_kind_decoded;
    write_index <= hop_write_addr[10:3];
    write_tile <= 4'(32'(write_coil) / TILE_COILS);
    write_word <= {1'((32'(write_coil) / 4) % LANES), write_coil[1:0], hop_write_addr[3:2]};
    write_value <= hop_write_data;
    read_kind <= read_kind_decoded;
    read_tile <= 4'(32'(read_coil) / TILE_COILS);
    read_word <= {1'((32'(read_coil) / 4) % LANES), read_coil[1:0], hop_read_addr[3:2]};
  end

  // commit writes
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      rate <= RATE_RESET;
      swap_request <= 1'b0;
      coef_write <= 1'b0;
      centre_write_done <= 1'b0;
    end else begin
      if (serve_write && write_kind == WRITE_RATE) begin
        if (write_value < 32'(RATE_MIN))
          rate <= 7'(RATE_MIN);
        else if (write_value > 32'(RATE_MAX))
          rate <= 7'(RATE_MAX);
        else
          rate <= write_value[6:0];
      end
      swap_request <= serve_write && write_kind == WRITE_BANK && write_value[0];
      coef_write <= serve_write && write_kind == WRITE_COEF_HI;
      centre_write_done <= serve_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n[1])
      step <= STEP_RESET;
    else if (serve_write && write_kind == WRITE_STEP)
      step <= write_value;
  end

  // The write strobes flush in the first cycle of a reset.
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      cfg_valid[tile] <= serve_write && write_kind == WRITE_SHADOW && write_tile == 4'(tile);
    end
    if (serve_write)
      centre_write_error <= write_kind == WRITE_REFUSED;
  end

  always_ff @(posedge clk) begin
    if (serve_write && write_kind == WRITE_COEF_LO)
      holding <= write_value;
    if (serve_write && write_kind == WRITE_COEF_HI) begin
      coef_write_addr <= write_index;
      coef_write_data <= {write_value, holding};
    end
    if (serve_write && write_kind == WRITE_SHADOW) begin
      cfg_addr <= write_word;
      cfg_data <= write_value;
    end else if (serve_nco_read) begin
      cfg_addr <= read_word;
    end
  end

  // metal revision of the identification register
  drx_revision #(
    .VALUE (METAL_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // select a register for reading
  always_comb begin
    case (read_kind)
      READ_ID: register_value = {BLOCK_NAME, revision};
      READ_STATUS: register_value = {29'd0, swap_pending, active_bank, readout_open};
      READ_LOST: register_value = lost_count;
      READ_ISSUED: register_value = issued_count;
      READ_RATE: register_value = {25'd0, rate};
      READ_STEP: register_value = step;
      READ_BANK: register_value = {30'd0, active_bank, swap_pending};
      default: register_value = '0;
    endcase
  end

  // Follow a tile read until its word returns. The select is high only in
  // the cycle that carries the word, so the return path is zero otherwise.
  always_ff @(posedge clk) begin
    return_track <= {return_track[RETURN_STAGES-2:0], serve_nco_read};
    group_track <= return_track[RETURN_STAGES-1];
    group_hop_track <= group_track;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      return_select[0][tile] <= serve_nco_read && read_tile == 4'(tile);
    end
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      return_select[stage] <= return_select[stage-1];
    end
  end

  // gather the returned word, one group of tiles at a time
  always_comb begin
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_next[group] = '0;
      for (int member = 0; member < GROUP_TILES; member++) begin
        group_next[group] = group_next[group]
                          | (cfg_rdata[GROUP_TILES*group+member]
                             & {32{return_select[RETURN_STAGES-1][GROUP_TILES*group+member]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    group_result <= group_next;
    group_hop <= group_result;
  end

  always_comb begin
    return_result = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      return_result = return_result | group_hop[group];
    end
  end

  // answer reads
  always_ff @(posedge clk) begin
    if (!rst_n[0])
      centre_read_done <= 1'b0;
    else
      centre_read_done <= (serve_read && read_kind != READ_NCO) || group_hop_track;
  end

  // Keep each answer until the next one. A refused read selects no
  // register, and the return path carries zeros outside a tile read, so an
  // OR merges the two.
  always_ff @(posedge clk) begin
    if ((serve_read && read_kind != READ_NCO) || group_hop_track) begin
      centre_read_error <= read_kind == READ_REFUSED;
      centre_read_result <= register_value | return_result;
    end
  end

  // carry replies to the west end
  always_ff @(posedge clk) begin
    hop_write_done <= centre_write_done;
    hop_read_done <= centre_read_done;
    hop_write_error <= centre_write_error;
    hop_read_error <= centre_read_error;
    hop_read_result <= centre_read_result;
  end

  assign write_error = hop_write_error;
  assign read_error = hop_read_error;
  assign read_result = hop_read_result;

  // Hand each reply over in the second clk cycle of an aclk cycle. The
  // slave starts nothing new while a request is outstanding here, so the
  // reply to a request of before a slave reset finds the slave idle.
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      write_outstanding <= 1'b0;
      write_reply <= 1'b0;
      write_done <= 1'b0;
      read_outstanding <= 1'b0;
      read_reply <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (west_write)
        write_outstanding <= 1'b1;
      else if (write_reply && !aclk_phase)
        write_outstanding <= 1'b0;

      if (hop_write_done)
        write_reply <= 1'b1;
      else if (!aclk_phase)
        write_reply <= 1'b0;

      write_done <= write_reply & ~aclk_phase;

      if (west_read)
        read_outstanding <= 1'b1;
      else if (read_reply && !aclk_phase)
        read_outstanding <= 1'b0;

      if (hop_read_done)
        read_reply <= 1'b1;
      else if (!aclk_phase)
        read_reply <= 1'b0;

      read_done <= read_reply & ~aclk_phase;
    end
  end

  assign write_busy = write_outstanding;
  assign read_busy = read_outstanding;

endmodule
