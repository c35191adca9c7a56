-- SIZES
-- Eight words and cells of three words give two cells in flight, and a cell
-- that wraps the end of the ring as 13-word cells do in 512 words. The SRAM
-- and read data pipelines and the binary copies of the synchronized pointers
-- are left out, so a word is written or read in one step. A word holds only
-- the sequence number of its cell and its place in the cell.
const
  WORDS: 8;
  CELL: 3;
  PTRS: 16;                     -- pointer range, twice the ring
  PTR_BITS: 4;
  SEQS: 4;

-- Each switch puts back one fault that the protocol excludes, and the model
-- fails with any one of them set.
  JUMP_PUBLISH: false;          -- publish the committed pointer in one step
  RESET_CLEARS_POINTER: false;  -- a reset clears its own published pointer at once
  SKIP_ZERO_CHECK: false;       -- a side resumes without seeing the other pointer at zero
  FLUSH_RESET: false;           -- a tx reset raises the flush level
  ACK_RESET: false;             -- an rx reset clears the acknowledge
  SYNC_RESET: false;            -- a tx reset clears the reader's synchronizers

type
  pointer_t: 0..PTRS-1;
  address_t: 0..WORDS-1;
  word_index_t: 0..CELL-1;
  seq_t: 0..SEQS-1;

  read_mode_t: enum { M_RESET, M_DONE, M_RUN };

  word_t: record
    live: boolean;              -- committed and not yet read or flushed
    seq: seq_t;
    index: word_index_t;
  end;

  -- A published Gray pointer and its synchronized copy on the other side.
  -- fresh marks a change since the other side last sampled, and prev holds
  -- the value before that change. A sample taken then may hold any mix of
  -- old and new bits, and the next sample holds the new value.
  pointer_crossing_t: record
    src: pointer_t;
    prev: pointer_t;
    fresh: boolean;
    seen: pointer_t;
  end;

  level_crossing_t: record
    src: boolean;
    fresh: boolean;
    seen: boolean;
  end;

var
  -- WRITE SIDE (rx_clk)
  running: boolean;
  want: level_crossing_t;       -- a flush is wanted after an rx reset
  ack: level_crossing_t;        -- follows the flush level, kept through an rx reset
  cell_open: boolean;
  write_word: word_index_t;
  committed: pointer_t;
  write_pointer: pointer_crossing_t;

  -- READ SIDE (tx_clk)
  flush: level_crossing_t;      -- kept through a tx reset
  read_mode: read_mode_t;
  reading: boolean;
  read_word: word_index_t;
  read_seq: seq_t;
  read_cell: pointer_t;
  read_pointer: pointer_crossing_t;

  -- SRAM CONTENTS AND ORDER
  mem: array [address_t] of word_t;
  next_write_seq: seq_t;
  next_read_seq: seq_t;
  owed: boolean;                -- a reset not yet followed by a flush

-- GRAY CODE
function gray(n: pointer_t): pointer_t;
begin
  return n ^ (n >> 1);
end;

function binary(g: pointer_t): pointer_t;
var value: pointer_t;
begin
  value := g;
  for i: 1..PTR_BITS-1 do
    value := value ^ (g >> i);
  end;
  return value;
end;

-- Bits selected by mask come from new, the rest from old.
function mix(old: pointer_t; new: pointer_t; mask: pointer_t): pointer_t;
var value: pointer_t;
begin
  value := 0;
  for i: 0..PTR_BITS-1 do
    if (mask >> i) % 2 = 1 then
      value := value + ((new >> i) % 2) * (1 << i);
    else
      value := value + ((old >> i) % 2) * (1 << i);
    endif;
  end;
  return value;
end;

function distance(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + PTRS - earlier) % PTRS;
end;

-- CROSSINGS
procedure publish(var x: pointer_crossing_t; value: pointer_t);
begin
  if value != x.src then
    x.prev := x.src;
    x.fresh := true;
    x.src := value;
  endif;
end;

procedure drive(var x: level_crossing_t; value: boolean);
begin
  if value != x.src then
    x.fresh := true;
    x.src := value;
  endif;
end;

procedure sample_pointer(var x: pointer_crossing_t; mask: pointer_t);
begin
  if x.fresh then
    x.seen := mix(x.prev, x.src, mask);
    x.fresh := false;
    undefine x.prev;
  else
    x.seen := x.src;
  endif;
end;

procedure sample_level(var x: level_crossing_t; late: boolean);
begin
  if x.fresh & late then
    x.seen := !x.src;
  else
    x.seen := x.src;
  endif;
  x.fresh := false;
end;

-- GHOST FLUSH
function all_dead(): boolean;
begin
  for a: address_t do
    if mem[a].live then
      return false;
    endif;
  end;
  return true;
end;

procedure discard_all();
begin
  for a: address_t do
    mem[a].live := false;
    undefine mem[a].seq;
    undefine mem[a].index;
  end;
  next_write_seq := 0;
  next_read_seq := 0;
end;

-- CONDITIONS
function flush_pending(): boolean;
begin
  return want.seen | ack.seen;
end;

function write_room(): boolean;
begin
  return distance(committed, binary(read_pointer.seen)) + CELL <= WORDS;
end;

function write_cleared(): boolean;
begin
  return !running & !want.src & !cell_open & committed = 0 & write_pointer.src = 0 & all_dead();
end;

function read_visible(): boolean;
begin
  return distance(binary(write_pointer.seen), read_cell) >= CELL;
end;

-- Flops without a reset come up with any value.
ruleset first_write: pointer_t; first_read: pointer_t; first_flush: boolean; first_ack: boolean do
  startstate
  begin
    running := false;
    want.src := true;
    want.fresh := false;
    want.seen := true;
    ack.src := first_ack;
    ack.fresh := false;
    ack.seen := first_ack;
    cell_open := false;
    undefine write_word;
    committed := first_write;
    write_pointer.src := gray(first_write);
    undefine write_pointer.prev;
    write_pointer.fresh := false;
    write_pointer.seen := gray(first_write);

    flush.src := first_flush;
    flush.fresh := false;
    flush.seen := first_flush;
    read_mode := M_RESET;
    reading := false;
    undefine read_word;
    undefine read_seq;
    read_cell := first_read;
    read_pointer.src := gray(first_read);
    undefine read_pointer.prev;
    read_pointer.fresh := false;
    read_pointer.seen := gray(first_read);

    discard_all();
    owed := true;
  end;
end;

-- WRITER
rule "W accepts a cell"
  running & !flush.seen & !cell_open & write_room()
==>
begin
  cell_open := true;
  write_word := 0;
end;

rule "W writes a word"
  running & !flush.seen & cell_open & write_word < CELL - 1
==>
begin
  assert !mem[(committed + write_word) % WORDS].live "writer overwrote an unread word";
  write_word := write_word + 1;
end;

rule "W writes the last word and commits"
  running & !flush.seen & cell_open & write_word = CELL - 1
==>
begin
  assert !mem[(committed + write_word) % WORDS].live "writer overwrote an unread word";
  for i: word_index_t do
    mem[(committed + i) % WORDS].live := true;
    mem[(committed + i) % WORDS].seq := next_write_seq;
    mem[(committed + i) % WORDS].index := i;
  end;
  next_write_seq := (next_write_seq + 1) % SEQS;
  committed := (committed + CELL) % PTRS;
  cell_open := false;
  undefine write_word;
end;

rule "W publishes"
  running & !flush.seen & binary(write_pointer.src) != committed
==>
begin
  if JUMP_PUBLISH then
    publish(write_pointer, gray(committed));
  else
    publish(write_pointer, gray((binary(write_pointer.src) + 1) % PTRS));
  endif;
end;

-- The writer clears in every cycle in which it sees the flush level high,
-- and the acknowledge follows that level in the same cycle. The level is
-- high only while the reader ignores the write pointer.
rule "W follows the flush level"
  (flush.seen & !write_cleared()) | ack.src != flush.seen
==>
begin
  if flush.seen then
    running := false;
    drive(want, false);
    cell_open := false;
    undefine write_word;
    committed := 0;
    publish(write_pointer, 0);
    discard_all();
    owed := false;
  endif;
  drive(ack, flush.seen);
end;

rule "W resumes"
  !running & !want.src & !flush.seen & (SKIP_ZERO_CHECK | read_pointer.seen = 0)
==>
begin
  running := true;
end;

rule "rx reset"
  true
==>
begin
  owed := true;
  running := false;
  drive(want, true);
  cell_open := false;
  undefine write_word;
  if ACK_RESET then
    drive(ack, false);
  endif;
  if RESET_CLEARS_POINTER then
    committed := 0;
    publish(write_pointer, 0);
  endif;
end;

-- READER
rule "R starts a cell"
  read_mode = M_RUN & !flush.src & !reading & !flush_pending() & read_visible()
==>
begin
  assert mem[read_cell % WORDS].live "reader started a cell that is not committed";
  assert mem[read_cell % WORDS].index = 0 "reader started inside a cell";
  assert mem[read_cell % WORDS].seq = next_read_seq "reader skipped or repeated a cell";
  reading := true;
  read_word := 1;
  read_seq := mem[read_cell % WORDS].seq;
end;

rule "R reads a word"
  reading
==>
begin
  assert mem[(read_cell + read_word) % WORDS].live "reader read a word that is not committed";
  assert mem[(read_cell + read_word) % WORDS].seq = read_seq "reader mixed two cells";
  assert mem[(read_cell + read_word) % WORDS].index = read_word "reader lost the word order";
  if read_word = CELL - 1 then
    for i: word_index_t do
      mem[(read_cell + i) % WORDS].live := false;
      undefine mem[(read_cell + i) % WORDS].seq;
      undefine mem[(read_cell + i) % WORDS].index;
    end;
    next_read_seq := (next_read_seq + 1) % SEQS;
    if next_read_seq = next_write_seq then
      next_write_seq := 0;
      next_read_seq := 0;
    endif;
    read_cell := (read_cell + CELL) % PTRS;
    reading := false;
    undefine read_word;
    undefine read_seq;
  else
    read_word := read_word + 1;
  endif;
end;

rule "R publishes"
  read_mode = M_RUN & !flush.src & binary(read_pointer.src) != read_cell
==>
begin
  publish(read_pointer, gray((binary(read_pointer.src) + 1) % PTRS));
end;

-- The flush level rises only while the acknowledge is seen low and falls
-- only while it is seen high, so every acknowledge answers the current level.
rule "R raises the flush level"
  !flush.src & !ack.seen & !reading & (read_mode = M_RESET | (read_mode = M_RUN & want.seen))
==>
begin
  drive(flush, true);
end;

function read_clear_allowed(): boolean;
begin
  return flush.src & ack.seen & !want.seen & (SKIP_ZERO_CHECK | write_pointer.seen = 0);
end;

rule "R clears and lowers the flush level"
  read_clear_allowed()
==>
begin
  read_cell := 0;
  publish(read_pointer, 0);
  drive(flush, false);
  read_mode := M_DONE;
end;

rule "R sees the acknowledge fall"
  read_mode = M_DONE & !flush.src & !ack.seen
==>
begin
  read_mode := M_RUN;
end;

-- A tx reset that lands on the clock edge of the clear can leave the read
-- pointer with any mix of its bits and zero, and the flush level either way.
ruleset mask: pointer_t; lowered: boolean do
  rule "tx reset"
    (mask = 0 & !lowered) | read_clear_allowed()
  ==>
  begin
    if read_clear_allowed() then
      read_cell := mix(read_cell, 0, mask);
      publish(read_pointer, mix(read_pointer.src, 0, mask));
      if lowered then
        drive(flush, false);
      endif;
    endif;
    if RESET_CLEARS_POINTER then
      read_cell := 0;
      publish(read_pointer, 0);
    endif;
    if FLUSH_RESET then
      drive(flush, true);
    endif;
    if SYNC_RESET then
      want.seen := false;
      ack.seen := false;
      write_pointer.seen := 0;
    endif;
    owed := true;
    read_mode := M_RESET;
    reading := false;
    undefine read_word;
    undefine read_seq;
  end;
end;

-- SYNCHRONIZERS
-- Each side samples every crossing signal at its own clock edge. A bit that
-- changed since the last edge may be taken old or new, independently of the
-- other bits and of the other synchronizer.
ruleset mask: pointer_t; late_want: boolean; late_ack: boolean do
  rule "R samples the write side"
    write_pointer.fresh | want.fresh | ack.fresh |
    write_pointer.seen != write_pointer.src | want.seen != want.src | ack.seen != ack.src
  ==>
  begin
    sample_pointer(write_pointer, mask);
    sample_level(want, late_want);
    sample_level(ack, late_ack);
  end;
end;

ruleset mask: pointer_t; late_flush: boolean do
  rule "W samples the read side"
    read_pointer.fresh | flush.fresh |
    read_pointer.seen != read_pointer.src | flush.seen != flush.src
  ==>
  begin
    sample_pointer(read_pointer, mask);
    sample_level(flush, late_flush);
  end;
end;

-- PROPERTIES
invariant "an open cell belongs to a running writer"
  cell_open -> running;

invariant "a cell is read only by a running reader"
  reading -> (read_mode = M_RUN & !flush.src);

-- A running side never sees the other pointer past the truth.
invariant "reader never sees uncommitted words"
  (read_mode = M_RUN & !flush.src & !flush_pending()) ->
    distance(binary(write_pointer.seen), read_cell) <= distance(committed, read_cell);

invariant "writer never sees free words that are unread"
  (running & read_mode != M_RESET & !flush.src) ->
    distance(read_cell, binary(read_pointer.seen)) <= distance(committed, binary(read_pointer.seen)) &
    distance(committed, binary(read_pointer.seen)) <= WORDS;

liveness "both sides run again"
  running & read_mode = M_RUN & !flush.src;

liveness "every reset is followed by a flush"
  !owed;

liveness "cells flow again"
  reading;
