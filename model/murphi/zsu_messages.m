-- Tile links and register handshake

const
  LOAD_BEATS   : 2;
  FACE_BEATS   : 2;
  UNLOAD_BEATS : 2;
  MASK_BEATS   : 1;
  PIPE_DEPTH   : 2;
  RESET_CYCLES : 4;

  -- An access may end with ERROR when its address phase comes less than
  -- UP_WINDOW AHB edges after the core comes up, and may end OKAY when the
  -- core reset came at most LATE_RESET AHB edges before the response.
  UP_WINDOW    : 3;
  LATE_RESET   : 5;

  -- The tile links and the register handshake are checked in two runs,
  -- because together they take far longer than the five-minute limit. With
  -- CHECK_TILES the AHB side is replaced by CTRL writes that land at any core
  -- edge. Without it the neighbours stay quiet.
  CHECK_TILES : false;

  -- Design options. The defaults are the design, and each other setting has
  -- a counterexample that is listed in the models document.
  UP_SYNC_RAW_RESET   : true;
  READ_DATA_RESET     : false;
  READY_FROM_LAST_Q   : false;
  LITERAL_ERROR_RULE  : false;

type
  phase_t   : enum { IDLE, LOAD, RUN, DRAIN, OUTPUT };
  dp_t      : enum { DP_START, DP_REQ, DP_DROP, DP_DONE, DP_WAIT, DP_ERR1, DP_ERR2 };
  tag_t     : 0..1;
  life_t    : enum { FREE, LIVE, ABANDONED };
  load_t    : 0..LOAD_BEATS;
  face_t    : 0..FACE_BEATS;
  unload_t  : 0..UNLOAD_BEATS;
  mask_t    : 0..MASK_BEATS;
  reset_t   : 0..RESET_CYCLES;
  age_t     : 0..UP_WINDOW;
  late_t    : 0..LATE_RESET + 1;

  sync_t : record
    first  : boolean;
    second : boolean;
    fresh  : boolean;
  end;

  access_t : record
    life       : life_t;
    write      : boolean;
    size_ok    : boolean;
    data       : boolean;
    requested  : boolean;
    performed  : boolean;
    wiped      : boolean;
    core_reset : boolean;
    early      : boolean;
    late       : late_t;
  end;

var
  -- resets
  core_reset_low   : boolean;
  core_reset_sync  : sync_t;
  core_reset_core  : reset_t;
  core_reset_ahb   : reset_t;
  ahb_reset_low    : boolean;
  ahb_reset_sync   : sync_t;
  ahb_reset_core   : reset_t;
  ahb_reset_ahb    : reset_t;

  -- core side of the register file
  core_up     : boolean;
  ack         : boolean;
  armed       : boolean;
  req_sync    : sync_t;
  enable      : boolean;
  read_tag    : tag_t;

  -- AHB side of the register file
  dp_valid    : boolean;
  dp_tag      : tag_t;
  dp_write    : boolean;
  dp_size_ok  : boolean;
  dp_data     : boolean;
  dp_state    : dp_t;
  req         : boolean;
  ack_sync    : sync_t;
  up_sync     : sync_t;
  taken_tag   : tag_t;
  next_tag    : tag_t;

  -- tile control
  phase        : phase_t;
  load_count   : load_t;
  last_seen    : boolean;
  last_q       : boolean;
  pipe         : array [1..PIPE_DEPTH] of boolean;
  unload_sent  : unload_t;
  mask_sent    : mask_t;
  hub_ld_ready : boolean;
  rast_ready   : boolean;
  hub_ul_valid : boolean;
  shd_valid    : boolean;

  -- neighbours on core_clk
  hub_ld_valid : boolean;
  hub_ld_index : load_t;
  rast_valid   : boolean;
  rast_last    : boolean;
  rast_count   : face_t;
  hub_ul_count : unload_t;
  shd_count    : mask_t;

  -- checker state
  access      : array [tag_t] of access_t;
  up_age      : age_t;
  calm        : boolean;

-- Synchronizer step

-- A first flop whose input changed since its last edge can resolve to the
-- old value, so a change takes two or three destination edges to arrive.
procedure sync_step(var s : sync_t; input : boolean; slow : boolean);
begin
  s.second := s.first;
  if !slow then
    s.first := input;
  end;
  s.fresh := false;
end;

procedure sync_clear(var s : sync_t; value : boolean);
begin
  s.first := value;
  s.second := value;
  s.fresh := false;
end;

function can_slow(s : sync_t; input : boolean) : boolean;
begin
  return s.fresh & s.first != input;
end;

-- Flops that feed a synchronizer

procedure set_ack(value : boolean);
begin
  if ack != value then
    ack := value;
    ack_sync.fresh := true;
  end;
end;

procedure set_req(value : boolean);
begin
  if req != value then
    req := value;
    req_sync.fresh := true;
  end;
end;

procedure set_core_up(value : boolean);
begin
  if core_up != value then
    core_up := value;
    up_sync.fresh := true;
  end;
end;

-- Checker helpers

procedure free_access(t : tag_t);
begin
  access[t].life := FREE;
  undefine access[t].write;
  undefine access[t].size_ok;
  undefine access[t].data;
  undefine access[t].requested;
  undefine access[t].performed;
  undefine access[t].wiped;
  undefine access[t].core_reset;
  undefine access[t].early;
  undefine access[t].late;
end;

-- Core reset state

procedure clear_tile();
begin
  phase := IDLE;
  undefine load_count;
  undefine last_seen;
  last_q := false;
  for i := 1 to PIPE_DEPTH do
    pipe[i] := false;
  end;
  undefine unload_sent;
  undefine mask_sent;
  hub_ld_ready := false;
  rast_ready := false;
  hub_ul_valid := false;
  shd_valid := false;
end;

-- The neighbours start a new tile after a core reset, and may offer its
-- first beats while the unit is still in reset.
procedure clear_neighbours();
begin
  hub_ld_valid := false;
  hub_ld_index := 0;
  rast_valid := false;
  undefine rast_last;
  rast_count := 0;
  hub_ul_count := 0;
  shd_count := 0;
end;

procedure clear_core();
begin
  set_core_up(false);
  set_ack(false);
  armed := false;
  sync_clear(req_sync, false);
  enable := false;
  if READ_DATA_RESET then
    undefine read_tag;
  end;
  clear_tile();
  clear_neighbours();
end;

-- AHB reset state

procedure clear_ahb_slave();
begin
  dp_state := DP_START;
  set_req(false);
  sync_clear(ack_sync, false);
  undefine taken_tag;
  if !UP_SYNC_RAW_RESET then
    sync_clear(up_sync, false);
  end;
end;

procedure clear_ahb_address();
begin
  if dp_valid then
    access[dp_tag].life := ABANDONED;
  end;
  dp_valid := false;
  if UP_SYNC_RAW_RESET then
    sync_clear(up_sync, false);
  end;
end;

-- Register access at the core

procedure perform();
begin
  if isundefined(dp_tag) then
    error "core takes a request with no access held";
  end;
  alias a : access[dp_tag] do
    if a.life = FREE then
      error "core takes an access that has already ended";
    end;
    if a.life = LIVE & !a.requested then
      error "core takes an access before its request";
    end;
    if !a.size_ok then
      error "core takes an access with a bad size";
    end;
    if a.performed then
      error "register access performed twice";
    end;
    a.performed := true;
    a.wiped := false;
    if dp_write then
      enable := dp_data;
    else
      read_tag := dp_tag;
    end;
  end;
end;

-- Response checks at the master

procedure respond(okay : boolean);
begin
  alias a : access[dp_tag] do
    if okay then
      if !a.performed then
        error "OKAY for an access that the core never took";
      end;
      if !a.write & (isundefined(taken_tag) | taken_tag != dp_tag) then
        error "read data belongs to another access";
      end;
      if a.core_reset & !isundefined(a.late) & a.late > LATE_RESET then
        error "OKAY although the core reset was asserted early in the access";
      end;
      if LITERAL_ERROR_RULE & a.core_reset then
        error "OKAY although the core reset was asserted during the access";
      end;
    else
      if a.size_ok & !a.core_reset & !a.early then
        error "ERROR while the core was running";
      end;
      if LITERAL_ERROR_RULE & a.size_ok & !a.core_reset then
        error "ERROR for an access that found the core out of reset";
      end;
      if a.performed & !a.wiped & a.write then
        error "ERROR for a write that took effect";
      end;
    end;
  end;
  free_access(dp_tag);
end;

-- Neighbours on core_clk

procedure step_neighbours(load_move : boolean; face_move : boolean;
                          unload_move : boolean; mask_move : boolean;
                          hub_offer : boolean; rast_offer : 0..2);
begin
  if load_move then
    hub_ld_valid := false;
    hub_ld_index := (hub_ld_index + 1) % LOAD_BEATS;
  end;
  if face_move then
    rast_valid := false;
    if rast_last then
      rast_count := 0;
    else
      rast_count := rast_count + 1;
    end;
    undefine rast_last;
  end;
  if unload_move then
    hub_ul_count := (hub_ul_count + 1) % UNLOAD_BEATS;
  end;
  if mask_move then
    shd_count := (shd_count + 1) % MASK_BEATS;
  end;
  if hub_offer then
    hub_ld_valid := true;
  end;
  if rast_offer != 0 then
    rast_valid := true;
    rast_last := rast_offer = 2 | rast_count + 1 = FACE_BEATS;
  end;
end;

-- Core clock edge

procedure core_edge(slow_req : boolean; slow_reset : boolean; hub_offer : boolean;
                    rast_offer : 0..2; ul_ready : boolean; shd_ready : boolean;
                    ctrl_write : 0..2);
var
  load_move   : boolean;
  face_move   : boolean;
  unload_move : boolean;
  mask_move   : boolean;
  landing     : boolean;
  drained     : boolean;
  face_last   : boolean;
  req_seen    : boolean;
begin
  load_move := hub_ld_valid & hub_ld_ready;
  face_move := rast_valid & rast_ready;
  unload_move := hub_ul_valid & ul_ready;
  mask_move := shd_valid & shd_ready;
  if (load_move | face_move | unload_move | mask_move) & !core_reset_sync.second then
    error "a link moves a beat while the core is in reset";
  end;

  -- count reset cycles
  if core_reset_low & core_reset_core < RESET_CYCLES then
    core_reset_core := core_reset_core + 1;
  end;
  if ahb_reset_low & ahb_reset_core < RESET_CYCLES then
    ahb_reset_core := ahb_reset_core + 1;
  end;

  -- release the core reset
  if !core_reset_sync.second then
    sync_step(core_reset_sync, !core_reset_low, slow_reset);
    step_neighbours(false, false, false, false, hub_offer, rast_offer);
    return;
  end;

  -- take a register access
  req_seen := req_sync.second;
  sync_step(req_sync, req, slow_req);
  if req_seen & armed & !ack then
    perform();
    set_ack(true);
  elsif !req_seen then
    set_ack(false);
    armed := true;
  end;
  set_core_up(true);
  if ctrl_write != 0 then
    enable := ctrl_write = 2;
  end;

  -- check beats against the phase
  if load_move then
    if phase != LOAD | load_count >= LOAD_BEATS then
      error "load beat outside LOAD";
    end;
    if hub_ld_index != load_count then
      error "load beat out of order";
    end;
  end;
  if face_move then
    if phase != RUN | last_seen then
      error "face beat outside the tile's RUN";
    end;
  end;
  if unload_move then
    if phase != OUTPUT | unload_sent >= UNLOAD_BEATS | hub_ul_count != unload_sent then
      error "unexpected unload beat";
    end;
  end;
  if mask_move then
    if phase != OUTPUT | mask_sent >= MASK_BEATS | shd_count != mask_sent then
      error "unexpected mask beat";
    end;
  end;

  -- shift the face pipeline
  landing := pipe[PIPE_DEPTH];
  drained := true;
  for i := 1 to PIPE_DEPTH do
    drained := drained & !pipe[i];
  end;
  for i := PIPE_DEPTH to 2 by -1 do
    pipe[i] := pipe[i - 1];
  end;
  pipe[1] := face_move;
  if landing & phase != RUN & phase != DRAIN then
    error "stencil write lands after DRAIN";
  end;

  -- step the tile phase
  face_last := face_move & rast_last;
  switch phase
  case IDLE:
    if enable then
      phase := LOAD;
      load_count := 0;
      hub_ld_ready := true;
    end;
  case LOAD:
    if load_move then
      load_count := load_count + 1;
    end;
    hub_ld_ready := load_count < LOAD_BEATS;

    -- The last load beat is written at the next edge, and RUN waits for it.
    if load_count = LOAD_BEATS & !load_move then
      phase := RUN;
      undefine load_count;
      last_seen := false;
      rast_ready := true;
    end;
  case RUN:
    if READY_FROM_LAST_Q then
      if last_q then
        phase := DRAIN;
        rast_ready := false;
      end;
      last_q := face_last;
      last_seen := last_seen | face_last;
    else
      if face_last then
        phase := DRAIN;
        rast_ready := false;
        last_seen := true;
      end;
    end;
  case DRAIN:
    last_q := false;
    if drained & !face_move then
      phase := OUTPUT;
      undefine last_seen;
      unload_sent := 0;
      mask_sent := 0;
      hub_ul_valid := true;
      shd_valid := true;
    end;
  case OUTPUT:
    if unload_move then
      unload_sent := unload_sent + 1;
    end;
    if mask_move then
      mask_sent := mask_sent + 1;
    end;
    hub_ul_valid := unload_sent < UNLOAD_BEATS;
    shd_valid := mask_sent < MASK_BEATS;
    if unload_sent = UNLOAD_BEATS & mask_sent = MASK_BEATS then
      phase := IDLE;
      undefine unload_sent;
      undefine mask_sent;
    end;
  end;

  step_neighbours(load_move, face_move, unload_move, mask_move, hub_offer, rast_offer);
end;

ruleset
  slow_req   : boolean;
  slow_reset : boolean;
  hub_offer  : boolean;
  rast_offer : 0..2;
  ul_ready   : boolean;
  shd_ready  : boolean;
  ctrl_write : 0..2
do
rule "core_clk edge"
  (!slow_req | can_slow(req_sync, req)) &
  (!slow_reset | (!core_reset_low & can_slow(core_reset_sync, true))) &
  (!hub_offer | !hub_ld_valid | hub_ld_ready) &
  (rast_offer = 0 | !rast_valid | rast_ready) &
  (CHECK_TILES | (!hub_offer & rast_offer = 0 & !ul_ready & !shd_ready)) &
  (ctrl_write = 0 | CHECK_TILES)
==>
begin
  core_edge(slow_req, slow_reset, hub_offer, rast_offer, ul_ready, shd_ready, ctrl_write);
end;
endruleset;

-- AHB clock edge

procedure ahb_edge(slow_ack : boolean; slow_up : boolean; master : 0..4);
var
  hready    : boolean;
  ack_seen  : boolean;
  up_seen   : boolean;
  running   : boolean;
  t         : tag_t;
begin
  -- count reset cycles
  if core_reset_low & core_reset_ahb < RESET_CYCLES then
    core_reset_ahb := core_reset_ahb + 1;
  end;
  if ahb_reset_low & ahb_reset_ahb < RESET_CYCLES then
    ahb_reset_ahb := ahb_reset_ahb + 1;
  end;
  for u : tag_t do
    if access[u].life = LIVE & !isundefined(access[u].late) & access[u].late <= LATE_RESET then
      access[u].late := access[u].late + 1;
    end;
  end;
  if ahb_reset_low then
    return;
  end;
  if core_up & up_age < UP_WINDOW then
    up_age := up_age + 1;
  end;

  running := ahb_reset_sync.second;
  ack_seen := ack_sync.second;
  up_seen := up_sync.second;
  hready := !dp_valid | dp_state = DP_DONE | dp_state = DP_ERR2;
  if !running & dp_valid & hready then
    error "AHB response while the slave is in reset";
  end;

  -- step the synchronizers
  -- ahb_hresetn is released synchronously, so its synchronizer has no
  -- metastable edge.
  sync_step(ahb_reset_sync, true, false);
  if running | UP_SYNC_RAW_RESET then
    sync_step(up_sync, core_up, slow_up);
  end;
  if running then
    sync_step(ack_sync, ack, slow_ack);
  end;

  -- finish the data phase
  if dp_valid & hready then
    respond(dp_state = DP_DONE);
    dp_valid := false;
    dp_state := DP_START;
    undefine dp_tag;
    undefine dp_write;
    undefine dp_size_ok;
    undefine dp_data;
    undefine taken_tag;
  elsif dp_valid & running then

    -- step the handshake
    switch dp_state
    case DP_START:
      if !dp_size_ok | !up_seen then
        dp_state := DP_ERR1;
      elsif !ack_seen then
        dp_state := DP_REQ;
        set_req(true);
        access[dp_tag].requested := true;
      end;
    case DP_REQ:
      if ack_seen then
        if !dp_write & !isundefined(read_tag) then
          taken_tag := read_tag;
        end;
        dp_state := DP_DROP;
        set_req(false);
      elsif !up_seen then
        dp_state := DP_WAIT;
        set_req(false);
      end;
    -- A request caught by a core reset ends with ERROR only once the core
    -- is back, so a stopped core_clk holds the bus.
    case DP_WAIT:
      if up_seen & !ack_seen then
        dp_state := DP_ERR1;
      end;
    case DP_DROP:
      if !ack_seen then
        dp_state := DP_DONE;
      end;
    case DP_ERR1:
      dp_state := DP_ERR2;
    else
    end;
  end;

  -- take an address phase
  if hready & master != 0 then
    t := next_tag;
    next_tag := 1 - next_tag;
    if access[t].life = LIVE then
      error "master reuses a live access";
    end;
    dp_valid := true;
    dp_tag := t;
    dp_size_ok := master != 1;
    dp_write := master != 2;
    if dp_write then
      dp_data := master = 4;
    end;
    dp_state := DP_START;
    access[t].life := LIVE;
    access[t].write := dp_write;
    access[t].size_ok := dp_size_ok;
    access[t].requested := false;
    access[t].performed := false;
    access[t].wiped := false;
    access[t].core_reset := !core_up;
    access[t].early := up_age < UP_WINDOW;
    undefine access[t].late;
  end;
end;

-- Master choices: 0 idle, 1 write of a bad size, 2 read, 3 write 0, 4 write 1.
ruleset
  slow_ack : boolean;
  slow_up  : boolean;
  master   : 0..4
do
rule "ahb_hclk edge"
  !CHECK_TILES &
  (!slow_ack | can_slow(ack_sync, ack)) &
  (!slow_up | can_slow(up_sync, core_up))
==>
begin
  ahb_edge(slow_ack, slow_up, master);
end;
endruleset;

-- Core reset

rule "core_rst_n asserted"
  !calm & !core_reset_low
==>
begin
  core_reset_low := true;
  core_reset_core := 0;
  core_reset_ahb := 0;
  sync_clear(core_reset_sync, false);
  clear_core();
  up_age := 0;
  for t : tag_t do
    if access[t].life != FREE then
      access[t].core_reset := true;
      access[t].late := 0;
      if access[t].performed then
        access[t].wiped := true;
      end;
    end;
  end;
end;

rule "core_rst_n released"
  core_reset_low & core_reset_core = RESET_CYCLES &
  (CHECK_TILES | core_reset_ahb = RESET_CYCLES)
==>
begin
  core_reset_low := false;
  core_reset_sync.fresh := true;
  undefine core_reset_core;
  undefine core_reset_ahb;
end;

-- AHB reset

rule "ahb_hresetn asserted"
  !CHECK_TILES & !calm & !ahb_reset_low
==>
begin
  ahb_reset_low := true;
  ahb_reset_core := 0;
  ahb_reset_ahb := 0;
  sync_clear(ahb_reset_sync, false);
  clear_ahb_slave();
  clear_ahb_address();
end;

rule "ahb_hresetn released"
  ahb_reset_low & ahb_reset_core = RESET_CYCLES & ahb_reset_ahb = RESET_CYCLES
==>
begin
  ahb_reset_low := false;
  undefine ahb_reset_core;
  undefine ahb_reset_ahb;
  for t : tag_t do
    if access[t].life = ABANDONED then
      free_access(t);
    end;
  end;
end;

-- Progress checks

-- Resets stop for good once calm is set. Every state can set it, so the
-- liveness properties below ask whether each state can finish its work
-- without the help of another reset.
rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

liveness "every register access can complete"
  calm & !dp_valid;

liveness "every tile can complete"
  calm & (!CHECK_TILES | (phase = IDLE & !enable));

-- Power-on state

startstate
begin
  core_up := false;
  ack := false;
  req := false;
  core_reset_low := true;
  core_reset_core := 0;
  core_reset_ahb := 0;
  sync_clear(core_reset_sync, false);
  ahb_reset_low := true;
  ahb_reset_core := 0;
  ahb_reset_ahb := 0;
  sync_clear(ahb_reset_sync, false);
  clear_core();
  undefine read_tag;
  dp_valid := false;
  clear_ahb_slave();
  sync_clear(up_sync, false);
  next_tag := 0;
  for t : tag_t do
    free_access(t);
  end;
  up_age := 0;
  calm := false;
end;

-- Reachability of the cases that matter

cover "read ends with OKAY"
  CHECK_TILES | (dp_valid & dp_state = DP_DONE & !dp_write);

cover "write ends with ERROR after a core reset"
  CHECK_TILES | (dp_valid & dp_state = DP_ERR2 & dp_size_ok & dp_write);

cover "write takes effect, then the core reset, then OKAY"
  CHECK_TILES | exists t : tag_t do
    access[t].life = LIVE & access[t].write & access[t].performed & access[t].wiped
  endexists;

cover "access taken before the AHB slave leaves reset"
  CHECK_TILES | (dp_valid & !ahb_reset_sync.second);

cover "request in flight when the core reset is asserted"
  CHECK_TILES | (dp_valid & dp_state = DP_REQ & core_reset_low);

cover "access waits for the core to leave reset"
  CHECK_TILES | (dp_valid & dp_state = DP_WAIT & core_reset_low);

cover "abandoned write takes effect"
  CHECK_TILES | exists t : tag_t do
    access[t].life = ABANDONED & access[t].write & access[t].performed
  endexists;

cover "faces on back-to-back cycles"
  !CHECK_TILES | (pipe[1] & pipe[2]);

cover "neighbours offer while the core is in reset"
  !CHECK_TILES | (core_reset_low & hub_ld_valid & rast_valid);

cover "unload and mask beats both pending"
  !CHECK_TILES | (phase = OUTPUT & hub_ul_valid & shd_valid);

-- Invariants

invariant "HREADYOUT high and OKAY while ahb_hresetn is low"
  ahb_reset_low -> (!dp_valid & dp_state = DP_START);

invariant "core ready and valid outputs low in reset"
  !core_reset_sync.second -> (!hub_ld_ready & !rast_ready & !hub_ul_valid & !shd_valid);

invariant "request low while the AHB slave is in reset"
  !ahb_reset_sync.second -> !req;
