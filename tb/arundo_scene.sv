// Test frames drawn from a case's scene file
package arundo_scene;

  localparam int FRAME_SIZE = 1024;
  localparam int BLOCK_WORDS = 19;
  localparam int MAX_HEX_LINES = 16384;

  logic [63:0] hex_over_zeros [0:MAX_HEX_LINES-1];
  logic [63:0] hex_over_ones [0:MAX_HEX_LINES-1];

  // The file is read twice, over zeros and over ones, so that lines it lacks show up
  function automatic int read_hex(string path, output logic [63:0] values[$]);
    int file;

    values.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    $fclose(file);

    for (int i = 0; i < MAX_HEX_LINES; i++) begin
      hex_over_zeros[i] = '0;
      hex_over_ones[i] = '1;
    end
    $readmemh(path, hex_over_zeros);
    $readmemh(path, hex_over_ones);

    for (int i = 0; i < MAX_HEX_LINES; i++) begin
      if (hex_over_zeros[i] != hex_over_ones[i])
        break;
      values.push_back(hex_over_zeros[i]);
    end
    return values.size();
  endfunction

  class scene;
    int     frame_count;
    int     star_count;
    longint star_x[$];
    longint star_y[$];
    longint star_flux[$];
    longint block[$];

    // Current frame
    longint a, b, c, d, e, f;
    longint background;
    longint noise_span;
    longint g0, gx, gy;
    longint texture, period, tu, tv, w0, w1;
    bit     has_body;
    logic [31:0] noise_state;
    logic [11:0] pixels [FRAME_SIZE];
    longint star_add [FRAME_SIZE];

    function bit load(string path);
      logic [63:0] words[$];
      int base;

      if (read_hex(path, words) < 2)
        return 0;
      frame_count = int'(words[0]);
      star_count = int'(words[1]);
      base = 2 + 3 * star_count;
      if (frame_count < 1 || star_count < 0 || words.size() < base + BLOCK_WORDS * frame_count)
        return 0;

      star_x.delete();
      star_y.delete();
      star_flux.delete();
      for (int q = 0; q < star_count; q++) begin
        star_x.push_back(longint'(words[2 + 3 * q]));
        star_y.push_back(longint'(words[3 + 3 * q]));
        star_flux.push_back(longint'(words[4 + 3 * q]));
      end

      block.delete();
      for (int i = 0; i < BLOCK_WORDS * frame_count; i++)
        block.push_back(longint'(words[base + i]));
      return 1;
    endfunction

    function int config_entries(int frame);
      return int'(block[frame * BLOCK_WORDS]);
    endfunction

    function void start_frame(int frame);
      int base;

      base = frame * BLOCK_WORDS;
      noise_state = 32'(block[base + 1]);
      a = block[base + 2];
      b = block[base + 3];
      c = block[base + 4];
      d = block[base + 5];
      e = block[base + 6];
      f = block[base + 7];
      background = block[base + 8];
      noise_span = block[base + 9];
      g0 = block[base + 10];
      gx = block[base + 11];
      gy = block[base + 12];
      texture = block[base + 13];
      period = block[base + 14];
      tu = block[base + 15];
      tv = block[base + 16];
      w0 = block[base + 17];
      w1 = block[base + 18];
      has_body = a != 0 || b != 0 || c != 0 || d != 0 || e != 0;
    endfunction

    static function longint clamp(longint z);
      if (z < 0)
        return 0;
      if (z > 4095)
        return 4095;
      return z;
    endfunction

    // Column or line weight of a footprint position (0 to 3)
    static function longint weight(int position, longint fraction);
      case (position)
        0: return 64 - fraction;
        1: return 128 - fraction;
        2: return 64 + fraction;
        default: return fraction;
      endcase
    endfunction

    function void add_stars(int y);
      longint column;
      longint line;
      longint fx;
      longint fy;
      longint hy;
      longint position;

      for (int x = 0; x < FRAME_SIZE; x++)
        star_add[x] = 0;

      for (int q = 0; q < star_count; q++) begin
        line = (star_y[q] >>> 6) - 1;
        if (y < line || y > line + 3)
          continue;
        fy = star_y[q] & 63;
        hy = weight(int'(y - line), fy);
        column = (star_x[q] >>> 6) - 1;
        fx = star_x[q] & 63;
        for (int i = 0; i < 4; i++) begin
          position = column + i;
          if (position >= 0 && position < FRAME_SIZE)
            star_add[position] += (star_flux[q] * weight(i, fx) * hy) >>> 16;
        end
      end
    endfunction

    // Lines must be drawn in order from line 0, because the noise runs in raster order
    function void draw_line(int y);
      longint v;
      longint row_constant [4];
      longint row_linear [4];
      longint u;
      longint q;
      longint coverage;
      longint surface;
      longint stripe;
      longint base_value;
      longint noise;

      add_stars(y);

      for (int j = 0; j < 4; j++) begin
        v = 8 * longint'(y) + 2 * j - 3;
        row_constant[j] = c * v * v + e * v + f;
        row_linear[j] = b * v + d;
      end

      for (int x = 0; x < FRAME_SIZE; x++) begin

        // Body coverage
        coverage = 0;
        if (has_body) begin
          for (int i = 0; i < 4; i++) begin
            u = 8 * longint'(x) + 2 * i - 3;
            for (int j = 0; j < 4; j++) begin
              q = a * u * u + row_linear[j] * u + row_constant[j];
              if (q < 0)
                coverage++;
            end
          end
        end

        // Surface and background
        if (coverage > 0) begin
          stripe = tu * x + tv * y;
          surface = (g0 + gx * x + gy * y) >>> 16;
          if (stripe >= w0 && stripe < w1 && (stripe - w0) % period == 0)
            surface += texture;
          surface = clamp(surface);
          base_value = background + (((surface - background) * coverage) >>> 4);
        end else begin
          base_value = background;
        end

        // Noise
        noise_state = noise_state ^ (noise_state << 13);
        noise_state = noise_state ^ (noise_state >> 17);
        noise_state = noise_state ^ (noise_state << 5);
        noise = (longint'(noise_state >> 16) * noise_span) >>> 16;

        pixels[x] = 12'(clamp(base_value + star_add[x] + noise));
      end
    endfunction

  endclass

  // Stars of one frame as the star unit must report them, found on the drawn lines
  class star_finder;
    int          star_threshold;
    int          background_threshold;
    int          found;
    logic [63:0] entries[$];
    logic [11:0] rows [3][FRAME_SIZE];

    function new(logic [31:0] thresholds_word1);
      star_threshold = int'(thresholds_word1[11:0]);
      background_threshold = int'(thresholds_word1[27:16]);
      found = 0;
    endfunction

    static function longint rounded_offset(longint moment, longint flux);
      longint magnitude;

      magnitude = moment < 0 ? -moment : moment;
      magnitude = (128 * magnitude + flux) / (2 * flux);
      return moment < 0 ? -magnitude : magnitude;
    endfunction

    // Takes line y and tests the centres of line y-1 up to column last_x
    function void take_line(int y, logic [11:0] pixels [FRAME_SIZE], int last_x = FRAME_SIZE - 2);
      int top;
      int mid;
      int bot;
      int p;
      longint flux;
      longint moment_x;
      longint moment_y;
      longint x_c;
      longint y_c;

      rows[y % 3] = pixels;
      if (y < 2)
        return;
      top = (y - 2) % 3;
      mid = (y - 1) % 3;
      bot = y % 3;

      for (int x = 1; x <= last_x && x <= FRAME_SIZE - 2; x++) begin
        p = rows[mid][x];
        if (p <= star_threshold)
          continue;
        if (p <= rows[top][x - 1] || p <= rows[top][x] || p <= rows[top][x + 1] || p <= rows[mid][x - 1])
          continue;
        if (p < rows[mid][x + 1] || p < rows[bot][x - 1] || p < rows[bot][x] || p < rows[bot][x + 1])
          continue;
        if (rows[top][x - 1] >= background_threshold || rows[top][x + 1] >= background_threshold
            || rows[bot][x - 1] >= background_threshold || rows[bot][x + 1] >= background_threshold)
          continue;

        found++;
        if (entries.size() >= 128)
          continue;
        flux = 0;
        moment_x = 0;
        moment_y = 0;
        for (int dx = -1; dx <= 1; dx++) begin
          flux += longint'(rows[top][x + dx]) + longint'(rows[mid][x + dx]) + longint'(rows[bot][x + dx]);
          moment_x += dx * (longint'(rows[top][x + dx]) + longint'(rows[mid][x + dx]) + longint'(rows[bot][x + dx]));
          moment_y += longint'(rows[bot][x + dx]) - longint'(rows[top][x + dx]);
        end
        x_c = 64 * longint'(x) + rounded_offset(moment_x, flux);
        y_c = 64 * longint'(y - 1) + rounded_offset(moment_y, flux);
        entries.push_back({16'(x_c), 16'(y_c), 16'(flux), 12'(p), 4'h0});
      end
    endfunction

  endclass

endpackage
