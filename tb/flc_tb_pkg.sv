package flc_tb_pkg;

  localparam int FLOWS = 8192;
  localparam int GENERATIONS = 64;
  localparam logic [11:0] KEY_PREFIX = 12'h0A7;
  localparam logic [31:0] ID_VALUE = 32'h464C4301;
  localparam int WAYS = 4;
  localparam int STASH_ENTRIES = 8;
  localparam int ROB_ENTRIES = 64;
  localparam int INSERT_BOUND = 48;
  localparam logic [7:0] WAY_CONSTANT [5] = '{8'h00, 8'h5A, 8'hA5, 8'hC3, 8'h3C};

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH = 8'h03;
  localparam logic [7:0] ADDR_LOOKUPS = 8'h08;
  localparam logic [7:0] ADDR_HITS = 8'h09;
  localparam logic [7:0] ADDR_MISSES = 8'h0A;
  localparam logic [7:0] ADDR_ENGINE_REQUESTS = 8'h0B;
  localparam logic [7:0] ADDR_DROPPED_ANSWERS = 8'h0C;
  localparam logic [7:0] ADDR_INSERT_LOSSES = 8'h0D;
  localparam logic [7:0] ADDR_FLUSHES = 8'h0E;

  typedef struct packed {
    logic        valid;
    logic        resp;
    logic        write;
    logic [3:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
  } flit_t;

  int errors;
  longint cycle;

  // key format of the run, and the flow that owns every key made so far
  bit wide_keys;
  int key_owner [logic [103:0]];
  logic [103:0] fixed_key [int];

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value, input logic [31:0] salt);
    logic [31:0] x;
    x = value ^ salt;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [2:0] slice_of_key(input logic [103:0] key);
    return key[74:72] ^ key[42:40] ^ key[26:24] ^ key[10:8] ^ key[2:0];
  endfunction

  function automatic logic [7:0] rotl8(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  function automatic logic [7:0] way_index(input logic [103:0] key, input int way);
    logic [7:0] index;
    index = WAY_CONSTANT[way];
    for (int j = 0; j < 13; j++) begin
      index = index ^ rotl8(key[8 * j +: 8], (j * (2 * way + 1) + (j / 8) * (way + 1)) % 8);
    end
    return index;
  endfunction

  // Narrow keys carry the flow number in the source address and hash the other fields.
  // Wide keys hash all 104 bits. Either way key[2:0] puts the flow in slice id % 8.
  function automatic logic [103:0] make_key(input int id);
    logic [103:0] key;
    logic [31:0] number;
    logic [31:0] destination;
    logic [31:0] ports;
    logic [31:0] protocol;
    number = id;
    destination = mix32(number, 32'h1b873593);
    ports = mix32(number, 32'hcc9e2d51);
    protocol = mix32(number, 32'he6546b64);
    if (fixed_key.exists(id)) begin
      key = fixed_key[id];
    end else if (wide_keys) begin
      key[103:72] = mix32(number, 32'h27d4eb2f);
      key[71:40] = destination;
      key[39:8] = ports;
      key[7:0] = protocol[7:0];
      key[2:0] = key[2:0] ^ slice_of_key(key) ^ number[2:0];
    end else begin
      key[103:72] = {KEY_PREFIX, number[19:0]};
      key[71:40] = destination;
      key[39:8] = ports;
      key[7:0] = {protocol[7:3], 3'b000};
      key[2:0] = slice_of_key(key) ^ number[2:0];
    end
    if (key_owner.exists(key) && key_owner[key] != id) begin
      fail($sformatf("flows %0d and %0d have the same key", key_owner[key], id));
    end
    key_owner[key] = id;
    return key;
  endfunction

  function automatic int id_of_key(input logic [103:0] key);
    if ($isunknown(key) || !key_owner.exists(key)) begin
      return -1;
    end
    return key_owner[key];
  endfunction

  // Bytes j and j + 8 turn by the same amount modulo 8 in every way, and rotation leaves
  // 0xFF alone, so 0xFF in both bytes changes no way index. Pairs 1, 2 and 4 keep the slice,
  // and pairs 0 and 3 keep it when taken together.
  function automatic logic [103:0] byte_pair(input int j);
    logic [103:0] mask;
    mask = '0;
    mask[8 * j +: 8] = 8'hFF;
    mask[8 * (j + 8) +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic logic [103:0] same_index_key(input logic [103:0] base, input int variant);
    logic [103:0] key;
    key = base;
    if (variant[0]) begin
      key = key ^ byte_pair(1);
    end
    if (variant[1]) begin
      key = key ^ byte_pair(2);
    end
    if (variant[2]) begin
      key = key ^ byte_pair(4);
    end
    if (variant[3]) begin
      key = key ^ byte_pair(0) ^ byte_pair(3);
    end
    return key;
  endfunction

  // Placement by the insert engine's rules, as the reference model has it, for the runs
  // that send one insert at a time to each slice and so know the order of inserts.
  localparam int MOVES = 8;
  localparam int AGE_PERIOD = 128;

  int model_slot [8][WAYS][256];
  logic [2:0] model_age [8][WAYS][256];
  int model_stash [8][$];
  int model_pointer [8];
  logic [2:0] model_counter [8];
  int model_inserts [8];
  int model_losses [8];

  function automatic void model_clear();
    for (int slice = 0; slice < 8; slice++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int index = 0; index < 256; index++) begin
          model_slot[slice][way][index] = -1;
          model_age[slice][way][index] = '0;
        end
      end
      model_stash[slice].delete();
      model_pointer[slice] = 0;
      model_counter[slice] = '0;
      model_inserts[slice] = 0;
      model_losses[slice] = 0;
    end
  endfunction

  function automatic bit model_holds(input int slice, input int id);
    logic [103:0] key;
    key = make_key(id);
    for (int way = 0; way < WAYS; way++) begin
      if (model_slot[slice][way][way_index(key, way)] == id) begin
        return 1;
      end
    end
    foreach (model_stash[slice][position]) begin
      if (model_stash[slice][position] == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // returns the flow dropped for a full stash, or -1
  function automatic int model_insert(input int slice, input int id);
    int moving;
    logic [2:0] moving_age;
    int left;
    int victim;
    int oldest;
    int way;
    int displaced;
    logic [2:0] displaced_age;
    logic [2:0] distance;
    logic [7:0] index [WAYS];
    logic [103:0] key;
    if (model_holds(slice, id)) begin
      return -1;
    end
    moving = id;
    moving_age = model_counter[slice];
    model_inserts[slice]++;
    if (model_inserts[slice] % AGE_PERIOD == 0) begin
      model_counter[slice]++;
    end
    left = -1;
    for (int move = 0; move <= MOVES; move++) begin
      key = make_key(moving);
      for (int w = 0; w < WAYS; w++) begin
        index[w] = way_index(key, w);
      end

      // lowest free way
      for (int w = 0; w < WAYS; w++) begin
        if (model_slot[slice][w][index[w]] < 0) begin
          model_slot[slice][w][index[w]] = moving;
          model_age[slice][w][index[w]] = moving_age;
          return -1;
        end
      end
      if (move == MOVES) begin
        break;
      end

      // oldest candidate, ties to the first way at or after the pointer, never the way just left
      victim = -1;
      oldest = -1;
      for (int offset = 0; offset < WAYS; offset++) begin
        way = (model_pointer[slice] + offset) % WAYS;
        distance = model_counter[slice] - model_age[slice][way][index[way]];
        if (way != left && int'(distance) > oldest) begin
          oldest = int'(distance);
          victim = way;
        end
      end
      displaced = model_slot[slice][victim][index[victim]];
      displaced_age = model_age[slice][victim][index[victim]];
      model_slot[slice][victim][index[victim]] = moving;
      model_age[slice][victim][index[victim]] = moving_age;
      moving = displaced;
      moving_age = displaced_age;
      left = victim;
      model_pointer[slice] = (model_pointer[slice] + 1) % WAYS;
    end
    if (model_stash[slice].size() < STASH_ENTRIES) begin
      model_stash[slice].push_back(moving);
      return -1;
    end
    model_losses[slice]++;
    return moving;
  endfunction

  // one class per flow and rules generation, with the generation readable back from it
  function automatic logic [15:0] class_of(input int id, input int generation);
    logic [31:0] hash;
    logic [7:0] tag;
    hash = mix32(id, 32'h85ebca6b);
    tag = generation[7:0];
    return hash[15:0] ^ {tag, tag};
  endfunction

  function automatic int generation_of(input int id, input logic [15:0] class_value);
    logic [31:0] hash;
    logic [15:0] difference;
    if ($isunknown(class_value)) begin
      return -1;
    end
    hash = mix32(id, 32'h85ebca6b);
    difference = class_value ^ hash[15:0];
    if (difference[15:8] != difference[7:0] || difference[7:0] >= GENERATIONS) begin
      return -1;
    end
    return int'(difference[7:0]);
  endfunction

endpackage
