// Pilot memories, read ahead of the samples, and the PILOT window
//
// Each user has a pilot macro and three registers: the pilot its next instant
// is expected to use, the other half of that word, and pilot 0. With the
// antenna 0 sample of an instant we fetch the word the next instant needs
// unless it is already held, which is one read every two instants inside a
// window. A window restarted by a frame at index 0 takes pilot 0 from its own
// register, since the expected pilot was the next one of the cut window.
module tracker_pilot (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_user,
  input  logic [1:0]  in_antenna,
  input  logic        in_frame,
  input  logic        in_pilot,
  input  logic [8:0]  in_pilot_index,
  input  logic        in_pilot_last,
  output logic [31:0] pilot_first,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic [31:0] bus_rdata,

  output logic        busy
);

  import ulfe_pkg::*;

  // pilot registers
  logic [31:0] expected [4];
  logic [31:0] other [4];
  logic [31:0] first [4];
  logic [8:0]  tag [4];
  logic [3:0]  tag_valid;

  assign pilot_first = in_frame ? first[in_user] : expected[in_user];

  // what the next instant of this user needs
  logic [8:0] wanted;
  logic       instant;
  logic       move;
  logic       fetch;

  assign instant = in_valid & (in_antenna == 2'd0);
  assign wanted = (in_pilot & !in_pilot_last) ? in_pilot_index + 9'd1 : 9'd0;
  assign move = in_pilot & !in_pilot_last & !in_pilot_index[0]
              & tag_valid[in_user] & (tag[in_user] == in_pilot_index);
  assign fetch = instant & !move & !(tag_valid[in_user] & (tag[in_user] == wanted));

  // background fill of users that hold nothing yet, after reset
  logic       fill;
  logic [1:0] fill_user;

  always_comb begin
    fill_user = 2'd0;
    for (int u = 3; u >= 0; u--) begin
      if (!tag_valid[u]) fill_user = 2'(u);
    end
  end

  // reads in flight
  logic        instant_fetch_in_flight;
  logic [1:0]  read_stage;
  logic [1:0]  read_user [2];
  logic [8:0]  read_index [2];
  logic [1:0]  read_is_window;

  // register window
  logic        access_read;
  logic        access_pending;
  logic        access_go;
  logic [9:0]  pilot_address;
  logic [31:0] held_low;
  logic [31:0] held_high;
  logic        taken;

  assign taken = bus_valid & !bus_ready & !access_pending & !access_read;
  assign access_go = access_pending & !instant_fetch_in_flight & !instant;

  // macro port, inputs registered
  logic [3:0]  sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_data_high;
  logic [63:0] read_data [4];


  assign fill = |(~tag_valid) & !fetch & !access_go & !(|read_stage);
  assign instant_fetch_in_flight = |(read_stage & ~read_is_window);

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= '0;
      read_stage <= '0;
    end else begin
      sram_enable <= '0;
      if (fetch) begin
        sram_enable[in_user] <= 1'b1;
      end else if (access_go) begin
        sram_enable[pilot_address[9:8]] <= 1'b1;
      end else if (fill) begin
        sram_enable[fill_user] <= 1'b1;
      end
      read_stage <= {read_stage[0], fetch | (access_go & !bus_write) | fill};
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= !fetch & access_go & bus_write;
    if (fetch) begin
      sram_address <= wanted[8:1];
    end else if (access_go) begin
      sram_address <= pilot_address[7:0];
    end else begin
      sram_address <= '0;
    end
    sram_data_high <= bus_wdata;
    read_user[0] <= fetch ? in_user : (access_go ? pilot_address[9:8] : fill_user);
    read_index[0] <= fetch ? wanted : 9'd0;
    read_is_window[0] <= !fetch & access_go;
    read_user[1] <= read_user[0];
    read_index[1] <= read_index[0];
    read_is_window[1] <= read_is_window[0];
  end

  for (genvar u = 0; u < 4; u++) begin : g_memory
    sram_256x64 u_pilot (
      .clk        (clk),
      .enable     (sram_enable[u]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data ({sram_data_high, held_low}),
      .read_data  (read_data[u])
    );
  end

  // pilot registers: instant reads, moves and window writes
  logic [63:0] window_word;
  logic [63:0] fetched;
  logic        window_store;

  assign fetched = read_data[read_user[1]];
  assign window_word = {bus_wdata, held_low};
  assign window_store = access_go & bus_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      if (fetch) begin
        tag_valid[in_user] <= 1'b1;
      end else if (fill) begin
        tag_valid[fill_user] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch | move) begin
      tag[in_user] <= wanted;
    end else if (fill) begin
      tag[fill_user] <= '0;
    end
    if (move) begin
      expected[in_user] <= other[in_user];
    end
    if (read_stage[1] & !read_is_window[1]) begin
      expected[read_user[1]] <= read_index[1][0] ? fetched[63:32] : fetched[31:0];
      other[read_user[1]] <= read_index[1][0] ? fetched[31:0] : fetched[63:32];
    end
    // a window write keeps the registers equal to the memory
    if (window_store) begin
      if (tag_valid[pilot_address[9:8]] & (tag[pilot_address[9:8]][8:1] == pilot_address[7:0])) begin
        expected[pilot_address[9:8]] <= tag[pilot_address[9:8]][0] ? window_word[63:32] : window_word[31:0];
        other[pilot_address[9:8]] <= tag[pilot_address[9:8]][0] ? window_word[31:0] : window_word[63:32];
      end
    end
  end

  // Pilot 0 loads only from a read or a window write of index 0, so it has a
  // gate of its own. The fetch decision stays out of the enable, because it
  // comes late from the NCO across the strip.
  logic first_clk;
  logic first_read;
  logic first_store;

  assign first_read = read_stage[1] & !read_is_window[1] & (read_index[1][8:1] == '0);
  assign first_store = window_store & (pilot_address[7:0] == '0);

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_read | first_store),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_read) begin
      first[read_user[1]] <= fetched[31:0];
    end
    if (first_store) begin
      first[pilot_address[9:8]] <= window_word[31:0];
    end
  end

  // bus side
  logic address_pointer;
  logic address_low;
  logic address_high;

  assign address_pointer = bus_addr == ADDR_PILOT_ADDR;
  assign address_low = bus_addr == ADDR_PILOT_DATA_LO;
  assign address_high = bus_addr == ADDR_PILOT_DATA_HI;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;
      access_pending <= 1'b0;
      access_read <= 1'b0;
      pilot_address <= '0;
      held_low <= '0;
      held_high <= '0;
    end else begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;

      // a read waits for its data, a write for the port
      if (taken & (address_pointer | address_low | address_high)) begin
        if (address_pointer) begin
          bus_ready <= 1'b1;
          if (bus_write) begin
            pilot_address <= bus_wdata[9:0];
          end else begin
            bus_rdata <= {22'd0, pilot_address};
          end
        end else if (address_low & bus_write) begin
          bus_ready <= 1'b1;
          held_low <= bus_wdata;
        end else if (address_high & !bus_write) begin
          bus_ready <= 1'b1;
          bus_rdata <= held_high;
          pilot_address[7:0] <= pilot_address[7:0] + 8'd1;
        end else begin
          access_pending <= 1'b1;
        end
      end

      if (access_go) begin
        access_pending <= 1'b0;
        if (bus_write) begin
          bus_ready <= 1'b1;
          pilot_address[7:0] <= pilot_address[7:0] + 8'd1;
        end else begin
          access_read <= 1'b1;
        end
      end

      if (read_stage[1] & read_is_window[1]) begin
        access_read <= 1'b0;
        bus_ready <= 1'b1;
        bus_rdata <= fetched[31:0];
        held_high <= fetched[63:32];
      end
    end
  end

  assign busy = |(~tag_valid) | access_pending | access_read | (|read_stage) | (|sram_enable) | bus_ready;

endmodule
