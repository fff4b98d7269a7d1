// Star unit
//
// We test both centre pixels of every window beat for a star: a 3x3 local maximum above the star
// threshold whose four corner pixels lie below the background threshold. The star's flux and first
// moments go through a divider that takes one star a cycle, and the first 128 stars of a frame are
// written to the frame's half of the star list while later ones are counted. A star write takes the
// SRAM port ahead of a readout request, which is then refused.
module star_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] thresholds,
    input  logic        in_valid,
    input  logic [23:0] in_top,
    input  logic [23:0] in_mid,
    input  logic [23:0] in_bot,
    input  logic [8:0]  in_col,
    input  logic [9:0]  in_row,
    input  logic        in_sof,
    input  logic        in_buf,
    input  logic        in_end,
    input  logic        in_end_error,
    output logic        sl_enable,
    output logic        sl_write,
    output logic [7:0]  sl_address,
    output logic [63:0] sl_write_data,
    input  logic [63:0] sl_read_data,
    input  logic        read_request,
    input  logic [7:0]  read_address,
    output logic [63:0] read_data,
    output logic        read_valid,
    output logic        done,
    output logic        done_half,
    output logic [7:0]  done_count,
    output logic [15:0] done_dropped
);

  // A cut frame ends like a complete one
  logic unused_end_error;
  logic [7:0] unused_threshold_bits;

  assign unused_end_error = in_end_error;
  assign unused_threshold_bits = {thresholds[31:28], thresholds[15:12]};

  // Frame thresholds
  logic        threshold_clk;
  logic [11:0] star_threshold;
  logic [11:0] background_threshold;

  clock_gate u_threshold_gate (
      .clk(clk),
      .enable(in_valid & in_sof),
      .test_enable(scan_en),
      .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    star_threshold <= thresholds[11:0];
    background_threshold <= thresholds[27:16];
  end

  // Four-column window of the last beat and this one
  logic [11:0] top [4];
  logic [11:0] mid [4];
  logic [11:0] bot [4];
  logic        window_clk;
  logic [23:0] last_top;
  logic [23:0] last_mid;
  logic [23:0] last_bot;
  logic        last_mid_rising;
  logic [1:0]  last_top_dark;
  logic [1:0]  last_bot_dark;
  logic [13:0] last_column_sum [2];
  logic [12:0] last_column_difference [2];

  assign top[0] = last_top[11:0];
  assign top[1] = last_top[23:12];
  assign top[2] = in_top[11:0];
  assign top[3] = in_top[23:12];
  assign mid[0] = last_mid[11:0];
  assign mid[1] = last_mid[23:12];
  assign mid[2] = in_mid[11:0];
  assign mid[3] = in_mid[23:12];
  assign bot[0] = last_bot[11:0];
  assign bot[1] = last_bot[23:12];
  assign bot[2] = in_bot[11:0];
  assign bot[3] = in_bot[23:12];

  // Comparisons and sums of the new columns, kept for the next beat
  logic [1:0]  top_dark;
  logic [1:0]  bot_dark;
  logic        mid_step;
  logic        mid_rising;
  logic [13:0] column_sum [4];
  logic [12:0] column_difference [4];

  assign top_dark[0] = top[2] < background_threshold;
  assign top_dark[1] = top[3] < background_threshold;
  assign bot_dark[0] = bot[2] < background_threshold;
  assign bot_dark[1] = bot[3] < background_threshold;
  assign mid_step = mid[2] > mid[1];
  assign mid_rising = mid[3] > mid[2];
  assign column_sum[0] = last_column_sum[0];
  assign column_sum[1] = last_column_sum[1];
  assign column_difference[0] = last_column_difference[0];
  assign column_difference[1] = last_column_difference[1];

  for (genvar k = 2; k < 4; k++) begin : g_column
    assign column_sum[k] = {2'b00, top[k]} + {2'b00, mid[k]} + {2'b00, bot[k]};
    assign column_difference[k] = {1'b0, bot[k]} - {1'b0, top[k]};
  end

  clock_gate u_window_gate (
      .clk(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    last_top <= in_top;
    last_mid <= in_mid;
    last_bot <= in_bot;
    last_mid_rising <= mid_rising;
    last_top_dark <= top_dark;
    last_bot_dark <= bot_dark;
    last_column_sum[0] <= column_sum[2];
    last_column_sum[1] <= column_sum[3];
    last_column_difference[0] <= column_difference[2];
    last_column_difference[1] <= column_difference[3];
  end

  // Star tests
  //
  // Candidate 0 is the centre x = 2*col-1 and candidate 1 the centre x = 2*col.
  logic [1:0] above;
  logic [1:0] over_top;
  logic [1:0] over_bot;
  logic [1:0] peak;
  logic [1:0] dark;
  logic       centre_row;
  logic [1:0] star;
  logic       star_found;

  for (genvar j = 0; j < 2; j++) begin : g_candidate
    assign above[j] = mid[j+1] > star_threshold;
    assign over_top[j] = (mid[j+1] > top[j]) & (mid[j+1] > top[j+1]) & (mid[j+1] > top[j+2]);
    assign over_bot[j] = (mid[j+1] >= bot[j]) & (mid[j+1] >= bot[j+1]) & (mid[j+1] >= bot[j+2]);
    assign dark[j] = last_top_dark[j] & top_dark[j] & last_bot_dark[j] & bot_dark[j];
  end

  assign peak[0] = above[0] & over_top[0] & over_bot[0] & last_mid_rising & ~mid_step;
  assign peak[1] = above[1] & over_top[1] & over_bot[1] & mid_step & ~mid_rising;
  assign centre_row = in_valid & (in_row >= 10'd2) & (in_col != 9'd0);
  assign star = {2{centre_row}} & peak & dark;
  assign star_found = |star;

  // Flux and moments
  logic [14:0] inner_sum;
  logic [13:0] inner_difference;
  logic [13:0] outer_sum;
  logic [13:0] left_sum;
  logic [13:0] right_sum;
  logic [12:0] outer_difference;

  assign inner_sum = {1'b0, column_sum[1]} + {1'b0, column_sum[2]};
  assign inner_difference = {column_difference[1][12], column_difference[1]}
                          + {column_difference[2][12], column_difference[2]};
  assign outer_sum = star[1] ? column_sum[3] : column_sum[0];
  assign left_sum = star[1] ? column_sum[1] : column_sum[0];
  assign right_sum = star[1] ? column_sum[3] : column_sum[2];
  assign outer_difference = star[1] ? column_difference[3] : column_difference[0];

  // Found star
  logic        found_clk;
  logic        found_valid;
  logic        found_sof;
  logic        found_buf;
  logic        found_end;
  logic [15:0] found_flux;
  logic [14:0] found_moment_x;
  logic [14:0] found_moment_y;
  logic [11:0] found_peak;
  logic [9:0]  found_x;
  logic [9:0]  found_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_sof <= 1'b0;
      found_buf <= 1'b0;
      found_end <= 1'b0;
    end else begin
      found_valid <= star_found;
      found_sof <= in_valid & in_sof;
      found_buf <= in_buf;
      found_end <= in_end;
    end
  end

  clock_gate u_found_gate (
      .clk(clk),
      .enable(star_found),
      .test_enable(scan_en),
      .gated_clk(found_clk)
  );

  always_ff @(posedge found_clk) begin
    found_flux <= {1'b0, inner_sum} + {2'b00, outer_sum};
    found_moment_x <= {1'b0, right_sum} - {1'b0, left_sum};
    found_moment_y <= {inner_difference[13], inner_difference} + {{2{outer_difference[12]}}, outer_difference};
    found_peak <= star[1] ? mid[2] : mid[1];
    found_x <= star[1] ? {in_col, 1'b0} : {in_col - 9'd1, 1'b1};
    found_y <= in_row - 10'd1;
  end

  // Centroid divider
  logic        divided_valid;
  logic        divided_sof;
  logic        divided_buf;
  logic        divided_end;
  logic [15:0] divided_flux;
  logic [6:0]  divided_offset_x;
  logic        divided_negative_x;
  logic [6:0]  divided_offset_y;
  logic        divided_negative_y;
  logic [11:0] divided_peak;
  logic [9:0]  divided_x;
  logic [9:0]  divided_y;

  star_divider #(
      .MARK_BITS(3),
      .SIDE_BITS(32)
  ) u_divider (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(found_valid),
      .in_marks({found_sof, found_buf, found_end}),
      .in_flux(found_flux),
      .in_moment_x(found_moment_x),
      .in_moment_y(found_moment_y),
      .in_side({found_peak, found_x, found_y}),
      .out_valid(divided_valid),
      .out_marks({divided_sof, divided_buf, divided_end}),
      .out_flux(divided_flux),
      .out_offset_x(divided_offset_x),
      .out_negative_x(divided_negative_x),
      .out_offset_y(divided_offset_y),
      .out_negative_y(divided_negative_y),
      .out_side({divided_peak, divided_x, divided_y})
  );

  // Entry
  logic [15:0] centroid_x;
  logic [15:0] centroid_y;

  assign centroid_x = divided_negative_x ? {divided_x, 6'd0} - {9'd0, divided_offset_x}
                                         : {divided_x, 6'd0} + {9'd0, divided_offset_x};
  assign centroid_y = divided_negative_y ? {divided_y, 6'd0} - {9'd0, divided_offset_y}
                                         : {divided_y, 6'd0} + {9'd0, divided_offset_y};

  // Star count and drop count of the frame
  logic [7:0]  star_count;
  logic [15:0] star_dropped;
  logic        list_half;
  logic        keep;
  logic        drop;
  logic [7:0]  count_next;
  logic [15:0] dropped_next;

  assign keep = divided_valid & ~star_count[7];
  assign drop = divided_valid & star_count[7] & ~&star_dropped;
  assign count_next = star_count + {7'd0, keep};
  assign dropped_next = star_dropped + {15'd0, drop};

  // The sof mark never comes with a star, because row 0 holds no centre.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      star_count <= '0;
      star_dropped <= '0;
      list_half <= 1'b0;
      done <= 1'b0;
      done_half <= 1'b0;
      done_count <= '0;
      done_dropped <= '0;
    end else begin
      if (divided_sof) begin
        star_count <= '0;
        star_dropped <= '0;
        list_half <= divided_buf;
      end else begin
        star_count <= count_next;
        star_dropped <= dropped_next;
      end
      done <= divided_end;
      done_half <= list_half;
      done_count <= count_next;
      done_dropped <= dropped_next;
    end
  end

  // SRAM port, star writes first
  logic read_accept;
  logic entry_clk;

  assign read_accept = read_request & ~keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sl_enable <= 1'b0;
      sl_write <= 1'b0;
      sl_address <= '0;
    end else begin
      sl_enable <= keep | read_request;
      sl_write <= keep;
      sl_address <= keep ? {list_half, star_count[6:0]} : read_address;
    end
  end

  clock_gate u_entry_gate (
      .clk(clk),
      .enable(keep),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    sl_write_data <= {centroid_x, centroid_y, divided_flux, divided_peak, 4'd0};
  end

  // Readout
  logic [1:0] read_pending;
  logic       read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], read_accept};
      read_valid <= read_pending[1];
    end
  end

  clock_gate u_read_gate (
      .clk(clk),
      .enable(read_pending[1]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sl_read_data;
  end

endmodule
