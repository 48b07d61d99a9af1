// Tower builder reference model

package tpp_model;

  // Sizes and timing
  localparam int ORBIT = 3564;
  localparam int SLOT = 3;
  // Use the built depth of the specification, since the bench cannot read the design's parameter
  localparam int EB_DEPTH = 80;
  localparam int WINDOW = EB_DEPTH / 4 - 4;
  localparam int RINGS = 3;
  localparam int COLUMNS = 4;
  localparam int TOWERS = RINGS * COLUMNS;
  localparam int TABLES = 8;
  localparam int TABLE_WORDS = 512;
  localparam int READ_TO_OUTPUT = 9;

  // Register map
  localparam logic [14:0] ADDRESS_ID = 15'h000;
  localparam logic [14:0] ADDRESS_CTRL = 15'h004;
  localparam logic [14:0] ADDRESS_FINE_GRAIN = 15'h008;
  localparam logic [14:0] ADDRESS_STATUS = 15'h00C;
  localparam logic [14:0] ADDRESS_BXZ_ERRORS = 15'h010;
  localparam logic [14:0] ADDRESS_OFFSET = 15'h020;
  localparam logic [14:0] ADDRESS_ARRIVAL = 15'h030;
  localparam logic [14:0] ADDRESS_PARITY_ERRORS = 15'h040;
  localparam logic [14:0] ADDRESS_BXNUM_ERRORS = 15'h044;
  localparam logic [14:0] ADDRESS_ALIGN_ERRORS = 15'h048;
  localparam logic [14:0] ADDRESS_TABLE = 15'h4000;
  localparam logic [31:0] ID_VALUE = 32'h5450_5001;

  typedef enum int {
    KIND_NONE,
    KIND_ID,
    KIND_CTRL,
    KIND_FINE_GRAIN,
    KIND_STATUS,
    KIND_BXZ_ERRORS,
    KIND_OFFSET,
    KIND_ARRIVAL,
    KIND_PARITY_ERRORS,
    KIND_BXNUM_ERRORS,
    KIND_ALIGN_ERRORS,
    KIND_TABLE
  } register_kind_t;

  typedef struct {
    register_kind_t kind;
    int index;
    int word;
  } register_place_t;

  typedef struct {
    int stream;
    logic [15:0] words[TOWERS];
    logic [15:0] masks[TOWERS];
  } event_t;

  // Build a frame with its parity bits
  function automatic logic [63:0] frame_build(bit marker, int bx_number, logic [5:0][8:0] primitives);
    logic [63:0] frame;
    frame = '0;
    frame[63] = marker;
    frame[62:56] = 7'(bx_number);
    for (int index = 0; index < 6; index++)
      frame[55 - 9 * index -: 9] = primitives[index];
    frame[1] = ^frame[63:32];
    frame[0] = ^frame[31:2];
    return frame;
  endfunction

  function automatic logic [8:0] frame_primitive(logic [63:0] frame, int index);
    return frame[55 - 9 * index -: 9];
  endfunction

  // Hadronic-fraction code by the threshold rule
  function automatic int fraction_code(int electromagnetic, int hadronic);
    int code;
    code = 0;
    if (electromagnetic + hadronic == 0)
      return 0;
    for (int k = 1; k <= 7; k++)
      if ((8 - k) * hadronic >= k * electromagnetic)
        code++;
    return code;
  endfunction

  // Tower word from both energies
  function automatic logic [15:0] tower_word(int electromagnetic, int hadronic, int threshold, int code_limit,
                                             bit link_error);
    logic [15:0] word;
    int sum;
    int code;
    sum = electromagnetic + hadronic;
    code = fraction_code(electromagnetic, hadronic);
    word = '0;
    word[9:0] = 10'(sum > 1023 ? 1023 : sum);
    word[12:10] = 3'(code);
    word[13] = electromagnetic >= threshold && code <= code_limit;
    word[14] = sum >= 1023;
    word[15] = link_error;
    return word;
  endfunction

  // Stream and output slot of an event
  function automatic int event_stream(int bx_number);
    return bx_number % COLUMNS;
  endfunction

  function automatic int output_count(int bx_number, int offset);
    return (bx_number + offset + 3) % ORBIT;
  endfunction

  // Place of a byte address in the map
  function automatic register_place_t decode(logic [14:0] address);
    register_place_t place;
    place.kind = KIND_NONE;
    place.index = 0;
    place.word = 0;
    if (address[1:0] != 2'b00)
      return place;
    if (address >= ADDRESS_TABLE) begin
      place.kind = KIND_TABLE;
      place.index = int'(address[13:11]);
      place.word = int'(address[10:2]);
      return place;
    end
    case (address)
      ADDRESS_ID: place.kind = KIND_ID;
      ADDRESS_CTRL: place.kind = KIND_CTRL;
      ADDRESS_FINE_GRAIN: place.kind = KIND_FINE_GRAIN;
      ADDRESS_STATUS: place.kind = KIND_STATUS;
      ADDRESS_BXZ_ERRORS: place.kind = KIND_BXZ_ERRORS;
      default: begin
        if (address >= ADDRESS_OFFSET && address < ADDRESS_OFFSET + 16) begin
          place.kind = KIND_OFFSET;
          place.index = int'(address[3:2]);
        end else if (address >= ADDRESS_ARRIVAL && address < ADDRESS_ARRIVAL + 16) begin
          place.kind = KIND_ARRIVAL;
          place.index = int'(address[3:2]);
        end else if (address >= ADDRESS_PARITY_ERRORS && address < ADDRESS_PARITY_ERRORS + 64) begin
          place.index = int'(address[5:4]);
          case (address[3:2])
            2'd0: place.kind = KIND_PARITY_ERRORS;
            2'd1: place.kind = KIND_BXNUM_ERRORS;
            2'd2: place.kind = KIND_ALIGN_ERRORS;
            default: place.kind = KIND_NONE;
          endcase
        end
      end
    endcase
    return place;
  endfunction

  function automatic bit read_only(register_kind_t kind);
    return kind == KIND_ID || kind == KIND_STATUS || kind == KIND_ARRIVAL;
  endfunction

  function automatic bit writable_mask(register_kind_t kind, output logic [31:0] mask);
    case (kind)
      KIND_CTRL: mask = 32'h0000_0001;
      KIND_FINE_GRAIN: mask = 32'h0007_03FF;
      KIND_OFFSET: mask = 32'h0000_0FFF;
      KIND_TABLE: mask = 32'hFFFF_FFFF;
      default: mask = 32'h0;
    endcase
    return mask != 0;
  endfunction

  // Reference state of the block
  class tpp_reference;

    logic [31:0] tables[TABLES][TABLE_WORDS];
    bit loaded[TABLES][TABLE_WORDS];
    logic [31:0] control;
    logic [31:0] fine_grain;
    logic [31:0] offsets[4];
    int unknown_towers;

    function new();
      unknown_towers = 0;
      reset_core();
    endfunction

    // Apply a core reset
    function void reset_core();
      control = 32'h1;
      fine_grain = 32'h0000_03FF;
      foreach (offsets[lane])
        offsets[lane] = '0;
    endfunction

    function int threshold();
      return int'(fine_grain[9:0]);
    endfunction

    function int code_limit();
      return int'(fine_grain[18:16]);
    endfunction

    function bit hold();
      return control[0];
    endfunction

    // Expected response of an access: 1 for ERROR
    function bit access_error(logic [14:0] address, bit write, logic [2:0] size, bit core_in_reset);
      register_place_t place;
      place = decode(address);
      if (size != 3'd2 || place.kind == KIND_NONE)
        return 1;
      if (core_in_reset)
        return 1;
      if (write && read_only(place.kind))
        return 1;
      if (place.kind == KIND_TABLE && !hold())
        return 1;
      return 0;
    endfunction

    // Record a write that the block accepted
    function void write(logic [14:0] address, logic [31:0] data);
      register_place_t place;
      logic [31:0] mask;
      place = decode(address);
      void'(writable_mask(place.kind, mask));
      case (place.kind)
        KIND_CTRL: control = data & mask;
        KIND_FINE_GRAIN: fine_grain = data & mask;
        KIND_OFFSET: offsets[place.index] = data & mask;
        KIND_TABLE: begin
          tables[place.index][place.word] = data;
          loaded[place.index][place.word] = 1;
        end
        default: ;
      endcase
    endfunction

    // Expected read data where the model knows it, with the bits that it knows
    function bit read_value(logic [14:0] address, output logic [31:0] data, output logic [31:0] known);
      register_place_t place;
      place = decode(address);
      data = '0;
      known = 32'hFFFF_FFFF;
      case (place.kind)
        KIND_ID: data = ID_VALUE;
        KIND_CTRL: data = control;
        KIND_FINE_GRAIN: data = fine_grain;
        KIND_OFFSET: data = offsets[place.index];
        KIND_TABLE: begin
          if (!loaded[place.index][place.word])
            return 0;
          data = tables[place.index][place.word];
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // Calibrated energy of one primitive
    function int calibrated(int table_index, logic [8:0] raw, int ring, output bit known);
      known = loaded[table_index][raw];
      return int'(tables[table_index][raw][10 * ring +: 10]);
    endfunction

    // Predict the twelve tower words of an event
    function event_t predict(int bx_number, logic [63:0] frames[4], bit flagged[4]);
      event_t result;
      result.stream = event_stream(bx_number);
      for (int ring = 0; ring < RINGS; ring++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          int electromagnetic_lane;
          int hadronic_lane;
          int half;
          int electromagnetic;
          int hadronic;
          bit electromagnetic_known;
          bit hadronic_known;
          bit link_error;
          int position;
          electromagnetic_lane = column / 2;
          hadronic_lane = 2 + column / 2;
          half = column % 2;
          position = COLUMNS * ring + column;
          electromagnetic = calibrated(column, frame_primitive(frames[electromagnetic_lane], 2 * ring + half), ring,
                                       electromagnetic_known);
          hadronic = calibrated(4 + column, frame_primitive(frames[hadronic_lane], 2 * ring + half), ring,
                                hadronic_known);
          link_error = flagged[electromagnetic_lane] || flagged[hadronic_lane];
          result.words[position] = tower_word(electromagnetic, hadronic, threshold(), code_limit(), link_error);
          if (link_error)
            result.masks[position] = 16'h8000;
          else if (!electromagnetic_known || !hadronic_known) begin
            result.masks[position] = 16'h8000;
            unknown_towers++;
          end
          else
            result.masks[position] = 16'hFFFF;
        end
      end
      return result;
    endfunction

  endclass

endpackage
