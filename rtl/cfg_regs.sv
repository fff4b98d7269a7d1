// Configuration parser with staging and active registers.
// We collect a packet's payload in a holding buffer and copy it into the staging registers of its type in the
// cycle after its last word, but only when the header's type is known and the last word came at exactly the
// header's length. Every staged type that changed is copied to its active registers at the next frame start.
module cfg_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         link_reset,
    input  logic         scan_en,
    input  logic         word_valid,
    output logic         word_ready,
    input  logic [31:0]  word_data,
    input  logic         word_last,
    input  logic         frame_start,
    output logic [127:0] active_camera,
    output logic [383:0] active_body,
    output logic [95:0]  active_position,
    output logic [63:0]  active_sun,
    output logic [127:0] active_thresholds
);

  localparam int TYPES = 5;
  localparam int CAMERA = 0;
  localparam int BODY = 1;
  localparam int POSITION = 2;
  localparam int SUN = 3;
  localparam int THRESHOLDS = 4;
  localparam int HOLDING_WORDS = 12;

  localparam logic [31:0] SUN_RESET_0 = 32'h4000_0000;
  localparam logic [31:0] SUN_RESET_1 = 32'h0000_8000;
  localparam logic [31:0] THRESHOLDS_RESET_2 = 32'h0000_0008;

  assign word_ready = 1'b1;

  // Header decode
  logic [7:0]       header_type;
  logic [15:0]      header_length;
  logic [TYPES-1:0] header_target;
  logic [3:0]       header_last_index;
  logic             header_known;

  assign header_type = word_data[31:24];
  assign header_length = word_data[15:0];

  always_comb begin
    header_target = '0;
    header_last_index = '0;
    header_known = 1'b1;
    case (header_type)
      8'h01: begin
        header_target[CAMERA] = 1'b1;
        header_last_index = 4'd3;
      end
      8'h02: begin
        header_target[BODY] = 1'b1;
        header_last_index = 4'd11;
      end
      8'h03: begin
        header_target[POSITION] = 1'b1;
        header_last_index = 4'd2;
      end
      8'h04: begin
        header_target[SUN] = 1'b1;
        header_last_index = 4'd1;
      end
      8'h05: begin
        header_target[THRESHOLDS] = 1'b1;
        header_last_index = 4'd3;
      end
      // Revision A checks the length of a BOUNDS packet and stages nothing
      8'h06: begin
        header_last_index = 4'd1;
      end
      default: begin
        header_known = 1'b0;
      end
    endcase
  end

  // Parser
  logic             payload_q;
  logic             packet_bad_q;
  logic [TYPES-1:0] packet_target_q;
  logic [3:0]       packet_last_index_q;
  logic [3:0]       word_index_q;
  logic             word_take;
  logic             header_take;
  logic             payload_take;
  logic             payload_at_end;
  logic             packet_complete;
  logic [TYPES-1:0] commit_q;

  assign word_take = word_valid & ~link_reset;
  assign header_take = word_take & ~payload_q;
  assign payload_take = word_take & payload_q;
  assign payload_at_end = word_index_q == packet_last_index_q;
  assign packet_complete = payload_take & word_last & ~packet_bad_q & payload_at_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_q <= 1'b0;
      packet_bad_q <= 1'b0;
      packet_target_q <= '0;
      packet_last_index_q <= '0;
      word_index_q <= '0;
      commit_q <= '0;
    end else begin
      commit_q <= packet_complete ? packet_target_q : '0;

      if (link_reset) begin
        payload_q <= 1'b0;
      end else if (header_take) begin
        payload_q <= ~word_last;
        packet_bad_q <= ~header_known | (header_length != 16'(header_last_index) + 16'd1);
        packet_target_q <= header_target;
        packet_last_index_q <= header_last_index;
        word_index_q <= '0;
      end else if (payload_take) begin
        payload_q <= ~word_last;
        word_index_q <= word_index_q + 4'd1;
        if (payload_at_end) begin
          packet_bad_q <= 1'b1;
        end
      end
    end
  end

  // Holding buffer
  logic [HOLDING_WORDS-1:0][31:0] holding;

  for (genvar i = 0; i < HOLDING_WORDS; i++) begin : g_holding
    logic        holding_clk;
    logic [31:0] holding_q;

    clock_gate u_holding_gate (
        .clk(clk),
        .enable(payload_take & ~packet_bad_q & (|packet_target_q) & (word_index_q == 4'(i))),
        .test_enable(scan_en),
        .gated_clk(holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      holding_q <= word_data;
    end

    assign holding[i] = holding_q;
  end

  // Staged types waiting for a frame start
  logic [TYPES-1:0] pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= commit_q | (pending_q & {TYPES{~frame_start}});
    end
  end

  // Staging and active registers
  logic [TYPES-1:0] staging_clk;
  logic [TYPES-1:0] active_clk;

  for (genvar t = 0; t < TYPES; t++) begin : g_type_gate
    clock_gate u_staging_gate (
        .clk(clk),
        .enable(commit_q[t]),
        .test_enable(scan_en),
        .gated_clk(staging_clk[t])
    );

    clock_gate u_active_gate (
        .clk(clk),
        .enable(frame_start & pending_q[t]),
        .test_enable(scan_en),
        .gated_clk(active_clk[t])
    );
  end

  logic [127:0] staging_camera;
  logic [383:0] staging_body;
  logic [95:0]  staging_position;
  logic [63:0]  staging_sun;
  logic [127:0] staging_thresholds;

  always_ff @(posedge staging_clk[CAMERA] or negedge rst_n) begin
    if (!rst_n) begin
      staging_camera <= '0;
    end else begin
      staging_camera <= holding[3:0];
    end
  end

  always_ff @(posedge active_clk[CAMERA] or negedge rst_n) begin
    if (!rst_n) begin
      active_camera <= '0;
    end else begin
      active_camera <= staging_camera;
    end
  end

  always_ff @(posedge staging_clk[BODY] or negedge rst_n) begin
    if (!rst_n) begin
      staging_body <= '0;
    end else begin
      staging_body <= holding[11:0];
    end
  end

  always_ff @(posedge active_clk[BODY] or negedge rst_n) begin
    if (!rst_n) begin
      active_body <= '0;
    end else begin
      active_body <= staging_body;
    end
  end

  always_ff @(posedge staging_clk[POSITION] or negedge rst_n) begin
    if (!rst_n) begin
      staging_position <= '0;
    end else begin
      staging_position <= holding[2:0];
    end
  end

  always_ff @(posedge active_clk[POSITION] or negedge rst_n) begin
    if (!rst_n) begin
      active_position <= '0;
    end else begin
      active_position <= staging_position;
    end
  end

  always_ff @(posedge staging_clk[SUN] or negedge rst_n) begin
    if (!rst_n) begin
      staging_sun <= {SUN_RESET_1, SUN_RESET_0};
    end else begin
      staging_sun <= holding[1:0];
    end
  end

  always_ff @(posedge active_clk[SUN] or negedge rst_n) begin
    if (!rst_n) begin
      active_sun <= {SUN_RESET_1, SUN_RESET_0};
    end else begin
      active_sun <= staging_sun;
    end
  end

  always_ff @(posedge staging_clk[THRESHOLDS] or negedge rst_n) begin
    if (!rst_n) begin
      staging_thresholds <= {32'h0, THRESHOLDS_RESET_2, 64'h0};
    end else begin
      staging_thresholds <= holding[3:0];
    end
  end

  always_ff @(posedge active_clk[THRESHOLDS] or negedge rst_n) begin
    if (!rst_n) begin
      active_thresholds <= {32'h0, THRESHOLDS_RESET_2, 64'h0};
    end else begin
      active_thresholds <= staging_thresholds;
    end
  end

endmodule
