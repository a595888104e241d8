const
  -- SWITCHES
  FORWARD_PER_WORD: true;
  WRITE_REGISTER: true;

  -- SIZES
  WAYS: 3;                                       -- tree over four leaves, way 3 missing
  WORD_WAYS: 2;                                  -- ways in one tag word and one presence word
  WORDS: 2;
  LINE_COUNT: 4;                                 -- one more than the ways, so allocation evicts
  CORE_COUNT: 2;

  -- STAGES, counted in cycles after issue
  READ_STAGE: 1;
  COMPARE_STAGE: 2;
  RESULT_STAGE: 3;
  PRESENCE_STAGE: 4;
  WRITE_STAGE: 6;
  LAST_STAGE: 7;                                 -- write held in the write register

type
  way_id: 0..WAYS - 1;
  word_id: 0..WORDS - 1;
  stage_id: 1..LAST_STAGE;
  offset: 0..LAST_STAGE;                         -- 0 is the SRAM, else the source is this many stages older
  line_id: scalarset(LINE_COUNT);
  core_id: scalarset(CORE_COUNT);
  opcode_type: enum { READ_SHARED, EVICT };

  tag_entry: record
    valid: boolean;
    tag: line_id;                                -- undefined while not valid
  end;
  presence_entry: array[core_id] of boolean;
  tag_set: array[way_id] of tag_entry;
  presence_set: array[way_id] of presence_entry;
  tree: array[0..2] of boolean;                  -- root, left pair, right pair

  lookup: record
    valid: boolean;
    line: line_id;
    core: core_id;
    opcode: opcode_type;

    -- serial reference at issue
    expect_hit: boolean;
    expect_way: way_id;
    expect_presence: presence_entry;             -- selected way before the update
    expect_tag: tag_set;                         -- ways of the written word only
    expect_new_presence: presence_set;

    -- pipeline
    tag_source: array[word_id] of offset;
    presence_source: array[word_id] of offset;
    presence_pending: array[word_id] of boolean;
    view_tag: tag_set;
    view_presence: presence_set;
    hit: boolean;
    way: way_id;
    new_tag: tag_set;
    new_presence: presence_set;
  end;

var
  -- SERIAL REFERENCE
  reference_tag: tag_set;
  reference_presence: presence_set;
  reference_tree: tree;

  -- BANK
  sram_tag: tag_set;
  sram_presence: presence_set;
  replacement: tree;
  pipe: array[stage_id] of lookup;

-- FUNCTIONS

function word_of(w: way_id): word_id;
begin
  return w / WORD_WAYS;
end;

-- Invalid ways first, then the tree. A node that points at a missing way takes its sibling.
function choose_victim(tags: tag_set; bits: tree): way_id;
var
  leaf: 0..3;
begin
  for w: way_id do
    if !tags[w].valid then
      return w;
    endif;
  endfor;
  if bits[0] then
    leaf := bits[2] ? 3 : 2;
  else
    leaf := bits[1] ? 1 : 0;
  endif;
  if leaf >= WAYS then
    leaf := leaf - 1;
  endif;
  return leaf;
end;

procedure touch(var bits: tree; w: way_id);
begin
  if w < 2 then
    bits[0] := true;
    bits[1] := w = 0;
  else
    bits[0] := false;
    bits[2] := w = 2;
  endif;
end;

function find_hit(tags: tag_set; line: line_id): boolean;
begin
  return exists w: way_id do tags[w].valid & tags[w].tag = line endexists;
end;

function hit_way(tags: tag_set; line: line_id): way_id;
begin
  for w: way_id do
    if tags[w].valid & tags[w].tag = line then
      return w;
    endif;
  endfor;
  error "no hit way";
end;

-- Entry update of one lookup, shared by the reference and the pipeline.
procedure update(var tags: tag_set; var presence: presence_set; hit: boolean; w: way_id;
                 line: line_id; core: core_id; opcode: opcode_type);
var
  any: boolean;
begin
  if opcode = EVICT then
    if hit then
      presence[w][core] := false;
      any := exists k: core_id do presence[w][k] endexists;
      if !any then
        tags[w].valid := false;
        undefine tags[w].tag;
      endif;
    endif;
  elsif hit then
    presence[w][core] := true;
  else
    tags[w].valid := true;
    tags[w].tag := line;
    for k: core_id do
      presence[w][k] := k = core;
    endfor;
  endif;
end;

-- SCHEDULER ISSUE

procedure issue(line: line_id; core: core_id; opcode: opcode_type);
var
  hit: boolean;
  w: way_id;
begin
  alias entry: pipe[READ_STAGE] do
    entry.valid := true;
    entry.line := line;
    entry.core := core;
    entry.opcode := opcode;

    hit := find_hit(reference_tag, line);
    if hit then
      w := hit_way(reference_tag, line);
    else
      w := choose_victim(reference_tag, reference_tree);
    endif;
    entry.expect_hit := hit;
    entry.expect_way := w;
    entry.expect_presence := reference_presence[w];

    update(reference_tag, reference_presence, hit, w, line, core, opcode);
    if opcode != EVICT then
      touch(reference_tree, w);
    endif;

    for v: way_id do
      if word_of(v) = word_of(w) then
        entry.expect_tag[v] := reference_tag[v];
        entry.expect_new_presence[v] := reference_presence[v];
      endif;
    endfor;
  endalias;
end;

-- BANK STAGES

procedure read_stage();
var
  newest: offset;
begin
  alias entry: pipe[READ_STAGE] do
    newest := 0;
    if !FORWARD_PER_WORD then
      for d: offset do
        if d > 0 & READ_STAGE + d <= LAST_STAGE & newest = 0 then
          if pipe[READ_STAGE + d].valid then
            newest := d;
          endif;
        endif;
      endfor;
    endif;

    for word: word_id do
      entry.tag_source[word] := 0;
      if FORWARD_PER_WORD then
        -- newest older lookup that writes this word
        for d: offset do
          if d > 0 & READ_STAGE + d <= LAST_STAGE & entry.tag_source[word] = 0 then
            if pipe[READ_STAGE + d].valid then
              if word_of(pipe[READ_STAGE + d].way) = word then
                entry.tag_source[word] := d;
              endif;
            endif;
          endif;
        endfor;
      elsif newest != 0 then
        if word_of(pipe[READ_STAGE + newest].way) = word then
          entry.tag_source[word] := newest;
        endif;
      endif;
      entry.presence_source[word] := entry.tag_source[word];

      for v: way_id do
        if word_of(v) = word & entry.tag_source[word] = 0 then
          entry.view_tag[v] := sram_tag[v];
          entry.view_presence[v] := sram_presence[v];
        endif;
      endfor;
    endfor;
  endalias;
end;

procedure compare_stage();
var
  source: stage_id;
begin
  alias entry: pipe[COMPARE_STAGE] do
    for word: word_id do
      entry.presence_pending[word] := false;
      if entry.tag_source[word] != 0 then
        source := COMPARE_STAGE + entry.tag_source[word];
        if !pipe[source].valid | source <= RESULT_STAGE then
          error "tag word source not ready";
        endif;
        for v: way_id do
          if word_of(v) = word then
            entry.view_tag[v] := pipe[source].new_tag[v];
          endif;
        endfor;
      endif;
      if entry.presence_source[word] != 0 then
        source := COMPARE_STAGE + entry.presence_source[word];
        if source > PRESENCE_STAGE then
          for v: way_id do
            if word_of(v) = word then
              entry.view_presence[v] := pipe[source].new_presence[v];
            endif;
          endfor;
        else
          entry.presence_pending[word] := true;
        endif;
      endif;
    endfor;
    undefine entry.tag_source;

    entry.hit := find_hit(entry.view_tag, entry.line);
    if entry.hit then
      entry.way := hit_way(entry.view_tag, entry.line);
    else
      entry.way := choose_victim(entry.view_tag, replacement);
    endif;
    assert entry.hit = entry.expect_hit & entry.way = entry.expect_way "hit or victim differs from the serial order";
    undefine entry.expect_hit;
  endalias;
end;

procedure result_stage();
var
  source: stage_id;
begin
  alias entry: pipe[RESULT_STAGE] do
    for word: word_id do
      if entry.presence_pending[word] then
        source := RESULT_STAGE + entry.presence_source[word];
        if !pipe[source].valid | source <= PRESENCE_STAGE then
          error "presence word source not ready";
        endif;
        for v: way_id do
          if word_of(v) = word then
            entry.view_presence[v] := pipe[source].new_presence[v];
          endif;
        endfor;
      endif;
    endfor;
    undefine entry.presence_source;
    undefine entry.presence_pending;

    assert entry.view_presence[entry.way] = entry.expect_presence "snoop presence differs from the serial order";
    undefine entry.expect_presence;

    for v: way_id do
      if word_of(v) = word_of(entry.way) then
        entry.new_tag[v] := entry.view_tag[v];
        entry.new_presence[v] := entry.view_presence[v];
      endif;
    endfor;
    update(entry.new_tag, entry.new_presence, entry.hit, entry.way, entry.line, entry.core, entry.opcode);
    undefine entry.new_presence;
    assert entry.new_tag = entry.expect_tag "new tag word differs from the serial order";
    undefine entry.expect_tag;
  endalias;
end;

procedure presence_stage();
begin
  alias entry: pipe[PRESENCE_STAGE] do
    for v: way_id do
      if word_of(v) = word_of(entry.way) then
        entry.new_presence[v] := entry.view_presence[v];
      endif;
    endfor;
    update(entry.view_tag, entry.new_presence, entry.hit, entry.way, entry.line, entry.core, entry.opcode);
    undefine entry.view_tag;
    undefine entry.view_presence;
    assert entry.new_presence = entry.expect_new_presence "new presence word differs from the serial order";
    undefine entry.expect_new_presence;
  endalias;
end;

procedure write_sram(s: stage_id);
begin
  alias entry: pipe[s] do
    for v: way_id do
      if word_of(v) = word_of(entry.way) then
        sram_tag[v] := entry.new_tag[v];
        sram_presence[v] := entry.new_presence[v];
      endif;
    endfor;
    undefine entry;
    entry.valid := false;
  endalias;
end;

-- One clock edge. Stages work on the values registered at the previous edge.
procedure clock();
var
  reading: boolean;
  writing: boolean;
begin
  reading := pipe[READ_STAGE].valid;
  writing := false;

  if reading then
    read_stage();
  endif;
  if pipe[COMPARE_STAGE].valid then
    compare_stage();
  endif;
  if pipe[PRESENCE_STAGE].valid then
    presence_stage();
  endif;

  -- result stage updates the replacement flops at its edge, after the compare has used them
  if pipe[RESULT_STAGE].valid then
    result_stage();
    if pipe[RESULT_STAGE].opcode != EVICT then
      touch(replacement, pipe[RESULT_STAGE].way);
    endif;
  endif;

  -- SRAM write, or hold it in the write register for one cycle
  if pipe[LAST_STAGE].valid then
    if reading then
      error "read meets a held write";
    endif;
    write_sram(LAST_STAGE);
    writing := true;
  endif;
  if pipe[WRITE_STAGE].valid then
    if !reading | !WRITE_REGISTER then
      if reading then
        error "read meets a write";
      endif;
      if writing then
        error "two writes in one cycle";
      endif;
      write_sram(WRITE_STAGE);
    endif;
  endif;

  -- advance
  for s: stage_id do
    if LAST_STAGE - s + 1 > READ_STAGE then
      pipe[LAST_STAGE - s + 1] := pipe[LAST_STAGE - s];
    endif;
  endfor;
  undefine pipe[READ_STAGE];
  pipe[READ_STAGE].valid := false;
end;

-- RULES

startstate
begin
  for w: way_id do
    reference_tag[w].valid := false;
    undefine reference_tag[w].tag;
    for k: core_id do
      reference_presence[w][k] := false;
    endfor;
  endfor;
  for b: 0..2 do
    reference_tree[b] := false;
  endfor;
  sram_tag := reference_tag;
  sram_presence := reference_presence;
  replacement := reference_tree;
  for s: stage_id do
    undefine pipe[s];
    pipe[s].valid := false;
  endfor;
end;

rule "idle cycle"
  true
==>
  clock();
end;

-- A lookup waiting in the bank input register reads in this cycle, so the scheduler skips the bank.
ruleset line: line_id; core: core_id; opcode: opcode_type do
  rule "issue"
    !pipe[READ_STAGE].valid
  ==>
    clock();
    issue(line, core, opcode);
  end;
end;

-- PROPERTIES

-- A word that no lookup in flight will write holds the serial value.
invariant "no write lost"
  forall w: way_id do
    (exists s: stage_id do
       pipe[s].valid & word_of(pipe[s].expect_way) = word_of(w)
     endexists)
    | (sram_tag[w] = reference_tag[w] & sram_presence[w] = reference_presence[w])
  endforall;

invariant "replacement flops"
  (exists s: stage_id do
     s <= RESULT_STAGE & pipe[s].valid & pipe[s].opcode != EVICT
   endexists)
  | replacement = reference_tree;

cover "write register used"
  pipe[LAST_STAGE].valid;

cover "presence forwarded at the result stage"
  pipe[RESULT_STAGE].valid
  & exists word: word_id do pipe[RESULT_STAGE].presence_pending[word] endexists;

cover "three lookups in flight to one set"
  (exists a: stage_id do
     exists b: stage_id do
       exists c: stage_id do
         a < b & b < c & pipe[a].valid & pipe[b].valid & pipe[c].valid
       endexists
     endexists
   endexists);

cover "tree points at the missing way"
  pipe[RESULT_STAGE].valid & !pipe[RESULT_STAGE].hit & pipe[RESULT_STAGE].way = WAYS - 1
  & (forall w: way_id do pipe[RESULT_STAGE].view_tag[w].valid endforall)
  & replacement[0] & replacement[2];
