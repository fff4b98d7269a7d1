// Pixel input: frame acceptance, store ownership and framing checks.
// We register each port beat and decide in the next cycle whether it starts, continues or is dropped from a frame.
// A frame takes the next store in turn when both of its owned flags are clear, and is otherwise dropped and counted.
// A wrong s_pix_tlast or an early s_pix_tuser cuts the frame, and its remaining beats are dropped.
module pix_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] s_pix_tdata,
    input  logic        s_pix_tvalid,
    output logic        s_pix_tready,
    input  logic        s_pix_tuser,
    input  logic        s_pix_tlast,
    input  logic        sweep_busy,
    input  logic [1:0]  edge_release,
    input  logic [1:0]  star_release,
    output logic        beat_valid,
    output logic [23:0] beat_data,
    output logic [8:0]  beat_col,
    output logic [9:0]  beat_row,
    output logic        beat_sof,
    output logic        beat_buf,
    output logic        beat_end,
    output logic        beat_end_error,
    output logic        end_buf,
    output logic [15:0] end_number,
    output logic [15:0] frames_dropped
);

  localparam logic [8:0] LAST_COL = 9'd511;
  localparam logic [9:0] LAST_ROW = 10'd1023;

  // Post-reset sweep
  logic sweep_seen_q;
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_seen_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      sweep_seen_q <= sweep_seen_q | sweep_busy;
      ready_q <= ready_q | (sweep_seen_q & ~sweep_busy);
    end
  end

  assign s_pix_tready = ready_q;

  // Port register
  logic        port_valid_q;
  logic [23:0] port_data_q;
  logic        port_user_q;
  logic        port_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= s_pix_tvalid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= s_pix_tdata;
    port_user_q <= s_pix_tuser;
    port_last_q <= s_pix_tlast;
  end

  // Frame state
  logic        open_q;
  logic [8:0]  col_q;
  logic [9:0]  row_q;
  logic        next_store_q;
  logic        frame_store_q;
  logic        any_frame_q;
  logic [15:0] frame_number_q;
  logic        error_end_q;
  logic [1:0]  edge_owned_q;
  logic [1:0]  star_owned_q;
  logic [15:0] dropped_q;

  // Acceptance
  logic start;
  logic carry_on;
  logic edge_free;
  logic star_free;
  logic accept;
  logic refuse;
  logic cut_by_user;

  assign start = port_valid_q & port_user_q;
  assign carry_on = port_valid_q & ~port_user_q & open_q;

  // A release in this cycle counts, so a store freed together with s_pix_tuser takes the frame.
  assign edge_free = ~edge_owned_q[next_store_q] | edge_release[next_store_q];
  assign star_free = ~star_owned_q[next_store_q] | star_release[next_store_q];

  assign accept = start & edge_free & star_free;
  assign refuse = start & ~(edge_free & star_free);
  assign cut_by_user = start & open_q;

  // Line and frame checks
  logic line_end;
  logic last_error;
  logic first_error;
  logic frame_done;

  assign line_end = col_q == LAST_COL;
  assign last_error = carry_on & (port_last_q != line_end);
  assign first_error = accept & port_last_q;
  assign frame_done = carry_on & line_end & port_last_q & (row_q == LAST_ROW);

  // Next frame number
  logic [15:0] new_number;

  assign new_number = !any_frame_q ? 16'd0 : frame_number_q + {15'd0, ~&frame_number_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      col_q <= '0;
      row_q <= '0;
      next_store_q <= 1'b0;
      frame_store_q <= 1'b0;
      any_frame_q <= 1'b0;
      frame_number_q <= '0;
      error_end_q <= 1'b0;
      edge_owned_q <= '0;
      star_owned_q <= '0;
      dropped_q <= '0;
    end else begin
      if (accept) begin
        open_q <= ~first_error;
      end else if (start) begin
        open_q <= 1'b0;
      end else if (carry_on) begin
        open_q <= ~(frame_done | last_error);
      end

      if (accept) begin
        col_q <= 9'd1;
        row_q <= '0;
      end else if (carry_on) begin
        col_q <= col_q + 9'd1;
        row_q <= row_q + {9'd0, line_end};
      end

      if (accept) begin
        next_store_q <= ~next_store_q;
        frame_store_q <= next_store_q;
        any_frame_q <= 1'b1;
        frame_number_q <= new_number;
      end

      // A cut found on a beat is announced in the next cycle, after the beat itself.
      error_end_q <= first_error | last_error;

      edge_owned_q <= (edge_owned_q & ~edge_release) | ({1'b0, accept} << next_store_q);
      star_owned_q <= (star_owned_q & ~star_release) | ({1'b0, accept} << next_store_q);

      if (refuse && !(&dropped_q)) begin
        dropped_q <= dropped_q + 16'd1;
      end
    end
  end

  assign frames_dropped = dropped_q;

  // Output beat
  logic ending;

  assign ending = frame_done | cut_by_user | error_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
      beat_end <= 1'b0;
      beat_end_error <= 1'b0;
    end else begin
      beat_valid <= accept | carry_on;
      beat_sof <= accept;
      beat_end <= ending;
      beat_end_error <= cut_by_user | error_end_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= port_data_q;
    beat_col <= accept ? 9'd0 : col_q;
    beat_row <= accept ? 10'd0 : row_q;
    beat_buf <= accept ? next_store_q : frame_store_q;
  end

  // Ending frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_buf <= 1'b0;
      end_number <= '0;
    end else if (ending) begin
      end_buf <= frame_store_q;
      end_number <= frame_number_q;
    end
  end

endmodule
