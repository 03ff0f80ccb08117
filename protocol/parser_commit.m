-- SIZES
const
  TILES         : 2;             -- tile 0 near (no station), tile 1 far (two stations)
  BEATS         : 4;             -- token beats of the image
  LOADS         : 256;           -- 2 ^ (TILES * BEATS): each beat writes or not at each tile
  FAR_STATIONS  : 2;
  LINK_STAGES   : 4;             -- transmitter, up to two stations, tile input register
  FIFO_ENTRIES  : 5;             -- every flit of the image fits, so no credit runs out
  LANE_ENTRIES  : 4;             -- lane token FIFO
  LEAF_ENTRIES  : 3;             -- leaf FIFO, also the lane's leaf credits
  QUEUE_ENTRIES : 2;             -- shadow-write queue
  COMMIT_CYCLES : 6;             -- last write accepted in cycle c, pe_commit in cycle c+6

-- PROTOCOL RULES
-- The specified design. Each mutation run changes one of them.
  HOLD_WRITING_BEAT     : true;  -- hold the latest writing beat until the next one or the trailer, else release 1.1
  TRAILER_WAITS_LAST    : false; -- the trailer is taken only after the last token beat has left
  END_AFTER_TRAILER     : 2;     -- cycles from taking the trailer to sending the end flits

  NO_BEAT : BEATS;               -- hold register empty

type
  tile_t  : 0..TILES-1;
  beat_t  : 0..BEATS-1;
  flit_t  : enum { NO_FLIT, EMPTY_FLIT, WORD_FLIT, END_FLIT };

  tile_state_t : record
    -- link and ingress
    link       : array [0..LINK_STAGES-1] of flit_t;
    fifo       : array [0..FIFO_ENTRIES-1] of flit_t;
    fifo_fill  : 0..FIFO_ENTRIES;

    -- dispatch, lane and tree, counting the image's words
    ended      : boolean;        -- end flit taken
    dispatch   : boolean;
    lane_fill  : 0..LANE_ENTRIES;
    credit     : 0..LEAF_ENTRIES;
    credit_back : boolean;
    root       : boolean;
    mid        : boolean;
    leaf_fill  : 0..LEAF_ENTRIES;

    -- port
    queue_fill : 0..QUEUE_ENTRIES;
    output     : boolean;        -- pe_write_valid

    -- done and commit
    done       : boolean;
    commit_in  : boolean;
    pe_commit  : boolean;
  end;

var
  writes     : array [beat_t] of array [tile_t] of boolean;

  -- SKID BUFFER AND PARSER
  arrived    : 0..BEATS+1;       -- beats taken from the memory, the trailer last
  popped     : 0..BEATS+1;       -- beats taken from the skid buffer
  held       : 0..NO_BEAT;       -- beat in the hold register
  after_trailer : 0..END_AFTER_TRAILER+1;   -- cycles since the trailer was taken, 0 before

  -- TILES AND CONTROLLER
  tile       : array [tile_t] of tile_state_t;
  waiting    : boolean;          -- dispatch held by the previous image
  in_done    : array [tile_t] of boolean;
  commit     : boolean;
  decided    : boolean;

  -- CHECKS ONLY
  since_write : 0..COMMIT_CYCLES+2;         -- cycles since the last accepted write, saturating
  wrote      : boolean;
  committed  : boolean;
  passed     : boolean;          -- a beat that writes nothing was sent past the held beat
  replaced   : boolean;          -- a writing beat took the place of the held beat
  end_late_seen : boolean;       -- a tile took its end flit after the image's last word reached its port

-- FUNCTIONS
function ready_at(ready : 0..3; t : tile_t) : boolean;
begin
  return (t = 0 ? ready % 2 : ready / 2) = 1;
end;

function stages(t : tile_t) : 0..LINK_STAGES;
begin
  return (t = 0 ? 2 : 2 + FAR_STATIONS);
end;

function beat_writes(b : beat_t) : boolean;
begin
  return exists t : tile_t do writes[b][t] end;
end;

function empty_after_dispatch(s : tile_state_t) : boolean;
begin
  return !s.dispatch & s.lane_fill = 0 & !s.root & !s.mid
       & s.leaf_fill = 0 & s.queue_fill = 0 & !s.output;
end;

function word_in_memory() : boolean;
begin
  return exists b : beat_t do b >= popped & beat_writes(b) end;
end;

function word_on_link(s : tile_state_t) : boolean;
begin
  return (exists i : 0..LINK_STAGES-1 do s.link[i] = WORD_FLIT end)
       | (exists i : 0..FIFO_ENTRIES-1 do s.fifo[i] = WORD_FLIT end);
end;

-- A word that has not yet reached its port, from the memory to the shadow-write queue.
function word_behind_port() : boolean;
begin
  return word_in_memory() | held != NO_BEAT
       | exists t : tile_t do
           word_on_link(tile[t]) | tile[t].dispatch | tile[t].lane_fill > 0
           | tile[t].root | tile[t].mid | tile[t].leaf_fill > 0 | tile[t].queue_fill > 0
         end;
end;

-- The image's last words are at their ports and a tile has not yet taken the end flit.
function end_late() : boolean;
begin
  return (exists t : tile_t do tile[t].output end)
       & !word_behind_port()
       & exists t : tile_t do !tile[t].ended end;
end;

function can_take(s : tile_state_t; release : boolean) : boolean;
begin
  return s.fifo_fill > 0 & !s.ended & (!waiting | release)
       & (!s.dispatch | s.lane_fill < LANE_ENTRIES);
end;

-- RESET
-- The image's writes at each tile, and whether the previous image still holds dispatch.
ruleset load : 0..LOADS-1; previous : boolean do
  startstate "reset"
  var code : 0..LOADS-1;
  begin
    code := load;
    for b : beat_t do
      for t : tile_t do
        writes[b][t] := code % 2 = 1;
        code := code / 2;
      end;
    end;

    arrived := 0;
    popped := 0;
    held := NO_BEAT;
    after_trailer := 0;
    for t : tile_t do
      for i : 0..LINK_STAGES-1 do
        tile[t].link[i] := NO_FLIT;
      end;
      for i : 0..FIFO_ENTRIES-1 do
        tile[t].fifo[i] := NO_FLIT;
      end;
      tile[t].fifo_fill := 0;
      tile[t].ended := false;
      tile[t].dispatch := false;
      tile[t].lane_fill := 0;
      tile[t].credit := LEAF_ENTRIES;
      tile[t].credit_back := false;
      tile[t].root := false;
      tile[t].mid := false;
      tile[t].leaf_fill := 0;
      tile[t].queue_fill := 0;
      tile[t].output := false;
      tile[t].done := false;
      tile[t].commit_in := false;
      tile[t].pe_commit := false;
      in_done[t] := false;
    end;
    waiting := previous;
    commit := false;
    decided := false;

    undefine since_write;
    wrote := false;
    committed := false;
    passed := false;
    replaced := false;
    end_late_seen := false;
  end;
end;

-- CLOCK EDGE
-- Inputs of the cycle: a beat from the memory, pe_write_ready at each tile, and the previous
-- image's commit in the tiles' input registers. Input bits that would change nothing are 0.
ruleset deliver : boolean; ready : 0..3; release : boolean do
  rule "clock edge"
    (!deliver | (arrived <= BEATS & arrived - popped < 2))
    & (!release | waiting)
    & forall t : tile_t do !ready_at(ready, t) | tile[t].output end
  ==>
  var was_tile : array [tile_t] of tile_state_t;
  var was_done : array [tile_t] of boolean;
  var was_commit : boolean;
  var send : 0..NO_BEAT;
  var send_end, pop, accepted : boolean;
  var accept, leave, grant, issue, deal, take : boolean;
  var flit : flit_t;
  begin
    was_tile := tile;
    was_done := in_done;
    was_commit := commit;
    send := NO_BEAT;
    send_end := false;
    accepted := false;

    -- PARSER
    -- The skid buffer takes a beat while its second entry is empty, so the memory can run
    -- two beats ahead of the parser.
    pop := false;
    if arrived > popped & popped < BEATS then
      if HOLD_WRITING_BEAT then
        pop := true;
        if beat_writes(popped) then
          send := held;
          if held != NO_BEAT then
            replaced := true;
          end;
          held := popped;
        else
          send := popped;
          if held != NO_BEAT then
            passed := true;
          end;
        end;
      elsif popped < BEATS - 1 | arrived > popped + 1 then
        -- release 1.1 sends every beat at once, the last one when the trailer is behind it
        pop := true;
        send := popped;
      end;

    -- trailer
    elsif arrived > popped & popped = BEATS & (!TRAILER_WAITS_LAST | held != BEATS - 1) then
      pop := true;
      send := held;
      held := NO_BEAT;
      after_trailer := 1;

    -- CRC comparison, then the end flits with the credit kept for them
    elsif after_trailer > 0 & after_trailer <= END_AFTER_TRAILER then
      send_end := after_trailer = END_AFTER_TRAILER;
      after_trailer := after_trailer + 1;
    end;
    if pop then
      popped := popped + 1;
    end;
    if deliver then
      arrived := arrived + 1;
    end;

    -- TILES
    for t : tile_t do
      -- port
      accept := was_tile[t].output & ready_at(ready, t);
      if accept then
        accepted := true;
      end;
      leave := was_tile[t].queue_fill > 0 & (!was_tile[t].output | accept);
      grant := was_tile[t].leaf_fill > 0 & was_tile[t].queue_fill < QUEUE_ENTRIES;
      tile[t].output := leave | (was_tile[t].output & !accept);
      tile[t].queue_fill := was_tile[t].queue_fill - (leave ? 1 : 0) + (grant ? 1 : 0);

      -- tree
      tile[t].leaf_fill := was_tile[t].leaf_fill - (grant ? 1 : 0) + (was_tile[t].mid ? 1 : 0);
      tile[t].mid := was_tile[t].root;

      -- lane, issuing only with a leaf credit
      issue := was_tile[t].lane_fill > 0 & was_tile[t].credit > 0;
      tile[t].credit := was_tile[t].credit - (issue ? 1 : 0) + (was_tile[t].credit_back ? 1 : 0);
      tile[t].credit_back := grant;
      tile[t].root := issue;

      -- dispatch deals to the lane if its FIFO has a free entry
      deal := was_tile[t].dispatch & was_tile[t].lane_fill < LANE_ENTRIES;
      tile[t].lane_fill := was_tile[t].lane_fill - (issue ? 1 : 0) + (deal ? 1 : 0);
      if deal then
        tile[t].dispatch := false;
      end;

      -- dispatch takes the ingress FIFO's head
      take := can_take(was_tile[t], release);
      if take then
        flit := was_tile[t].fifo[0];
        if flit = WORD_FLIT then
          tile[t].dispatch := true;
        elsif flit = END_FLIT then
          tile[t].ended := true;
        end;
        for i : 0..FIFO_ENTRIES-2 do
          tile[t].fifo[i] := tile[t].fifo[i + 1];
        end;
        tile[t].fifo[FIFO_ENTRIES-1] := NO_FLIT;
        tile[t].fifo_fill := tile[t].fifo_fill - 1;
      end;

      -- link: the input register writes the FIFO, each stage moves on by one
      if was_tile[t].link[stages(t) - 1] != NO_FLIT then
        tile[t].fifo[tile[t].fifo_fill] := was_tile[t].link[stages(t) - 1];
        tile[t].fifo_fill := tile[t].fifo_fill + 1;
      end;
      for i : 1..LINK_STAGES-1 do
        if i < stages(t) then
          tile[t].link[i] := was_tile[t].link[i - 1];
        end;
      end;
      if send_end then
        tile[t].link[0] := END_FLIT;
      elsif send != NO_BEAT then
        tile[t].link[0] := (writes[send][t] ? WORD_FLIT : EMPTY_FLIT);
      else
        tile[t].link[0] := NO_FLIT;
      end;

      -- done falls in the cycle after commit arrives
      tile[t].done := !was_tile[t].commit_in & was_tile[t].ended & empty_after_dispatch(was_tile[t]);
      tile[t].commit_in := was_commit;
      tile[t].pe_commit := was_tile[t].commit_in;
    end;
    if release then
      waiting := false;
    end;

    -- COMMIT CONTROLLER
    for t : tile_t do
      in_done[t] := was_tile[t].done;
    end;
    commit := !decided & forall t : tile_t do was_done[t] end;
    if commit then
      decided := true;
    end;

    -- CHECKS
    -- A late end flit is reported at pe_commit, so that the latency check below still sees
    -- the paths through it.
    if end_late() then
      end_late_seen := true;
    end;
    if accepted then
      since_write := 1;
      wrote := true;
    elsif !isundefined(since_write) & since_write < COMMIT_CYCLES + 2 then
      since_write := since_write + 1;
    end;
    if tile[0].pe_commit then
      committed := true;
      if wrote & since_write > COMMIT_CYCLES then
        error "pe_commit later than its cycle count after the last write";
      end;
      if end_late_seen then
        error "end flit taken after the image's last word reached its port";
      end;
    end;
  end;
end;

-- PROPERTIES
liveness "the image is committed"
  committed;

-- COLLISIONS REACHED
cover "pe_commit exactly its cycle count after the last write"
  (tile[0].pe_commit & wrote & since_write = COMMIT_CYCLES);

cover "a beat that writes nothing passes the held beat"
  passed;

cover "a writing beat takes the place of the held beat"
  replaced;

cover "every word but the held beat's is written while the trailer is still in the memory"
  (held != NO_BEAT & arrived <= BEATS & wrote & !word_in_memory()
   & forall t : tile_t do empty_after_dispatch(tile[t]) & !word_on_link(tile[t]) end);

cover "the end flit waits in the ingress FIFO for the previous image's commit"
  (waiting & exists t : tile_t do
     exists i : 0..FIFO_ENTRIES-1 do tile[t].fifo[i] = END_FLIT end
   end);
