-- Carnotite-QSA slice bank pipeline, one core_clk cycle per rule firing

const
  WORDS: 3;
  BUFFER_DEPTH: 2;
  -- Write numbers count modulo five, one more than the copies of a word that can be live at once
  -- (SRAM, two write-buffer entries, result register), so an old copy never aliases the newest.
  WRITE_NUMBERS: 5;
  SCRUB_LIMIT: 3;
  -- Two pending scrubs wait at most four cycles for their read, while the two buffered writes, the
  -- write in the result register and the entry still being read drain.
  SCRUB_WAIT: 4;

type
  lane_t: 0..1;
  word_t: 0..WORDS-1;
  write_t: 0..WRITE_NUMBERS-1;

  head_t: record
    valid: boolean;
    word: word_t;
  end;

  read_t: record
    valid: boolean;
    scrub: boolean;
    word: word_t;
  end;

  result_t: record
    valid: boolean;
    write: boolean;
    word: word_t;
    data: write_t;
  end;

  buffer_entry_t: record
    word: word_t;
    data: write_t;
  end;

var
  sram: array [word_t] of write_t;
  head: array [lane_t] of head_t;
  priority: lane_t;
  read: read_t;
  result: result_t;
  buffer_count: 0..BUFFER_DEPTH;
  buffer: array [0..BUFFER_DEPTH-1] of buffer_entry_t;
  scrub_count: 0..SCRUB_LIMIT;
  scrub_pointer: word_t;
  overdue_cycles: 0..SCRUB_WAIT+1;

  newest: array [word_t] of write_t;

-- Lane L entries address the even or odd words, all in one bank

-- Forwarding select: own last result, then the youngest write-buffer entry, then SRAM data

function selected(w: word_t): write_t;
var k: 0..BUFFER_DEPTH;
begin
  if result.valid & result.word = w then
    return result.data;
  end;
  k := buffer_count;
  while k > 0 do
    if buffer[k - 1].word = w then
      return buffer[k - 1].data;
    end;
    k := k - 1;
  end;
  return sram[w];
end;

-- Memory view with every pending write applied in order

function view(w: word_t): write_t;
var i: 0..BUFFER_DEPTH;
begin
  if result.valid & result.write & result.word = w then
    return result.data;
  end;
  i := buffer_count;
  while i > 0 do
    if buffer[i - 1].word = w then
      return buffer[i - 1].data;
    end;
    i := i - 1;
  end;
  return sram[w];
end;

procedure drain();
begin
  sram[buffer[0].word] := buffer[0].data;
  for i := 0 to BUFFER_DEPTH - 2 do
    buffer[i] := buffer[i + 1];
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- Inputs between clock edges

ruleset l: lane_t; w: word_t do
  rule "entry at lane head"
    !head[l].valid & w % 2 = l
  ==>
  begin
    head[l].valid := true;
    head[l].word := w;
  end;
end;

-- Ticks are 1,024 cycles apart, so a request can find two already pending only after they have
-- waited a whole tick. The model stands for that wait by an overdue count past SCRUB_WAIT.

rule "scrub request"
  scrub_count < 2 | overdue_cycles > SCRUB_WAIT
==>
begin
  if scrub_count < SCRUB_LIMIT then
    scrub_count := scrub_count + 1;
  end;
end;

-- One clock cycle. An accepted entry or a scrub that clears the version writes the word; the
-- choice is left open because it depends only on the selected word and the entry.

ruleset changes: boolean do
  rule "clock"
    changes -> read.valid
  ==>
  var next_result: result_t; w: word_t; winner: lane_t;
  begin
    -- compare-and-swap on last cycle's read
    if read.valid then
      w := read.word;
      if selected(w) != newest[w] then
        error "compare-and-swap used a stale word";
      end;
      next_result.valid := true;
      next_result.word := w;
      next_result.write := changes;
      if changes then
        newest[w] := (newest[w] + 1) % WRITE_NUMBERS;
      end;
      next_result.data := newest[w];
    else
      next_result.valid := false;
      undefine next_result.write;
      undefine next_result.word;
      undefine next_result.data;
    end;

    -- one bank access: full buffer drain, entry read, drain, scrub read
    read.valid := false;
    undefine read.scrub;
    undefine read.word;
    if buffer_count = BUFFER_DEPTH then
      drain();
    elsif scrub_count < 2 & (head[0].valid | head[1].valid) then
      if head[0].valid & head[1].valid then
        winner := priority;
        priority := 1 - priority;
      elsif head[0].valid then
        winner := 0;
      else
        winner := 1;
      end;
      read.valid := true;
      read.scrub := false;
      read.word := head[winner].word;
      head[winner].valid := false;
      undefine head[winner].word;
    elsif buffer_count > 0 then
      drain();
    elsif scrub_count > 0 then
      read.valid := true;
      read.scrub := true;
      read.word := scrub_pointer;
      scrub_pointer := (scrub_pointer + 1) % WORDS;
      scrub_count := scrub_count - 1;
    end;

    -- overdue wait
    if scrub_count < 2 then
      overdue_cycles := 0;
    elsif overdue_cycles <= SCRUB_WAIT then
      overdue_cycles := overdue_cycles + 1;
    end;

    -- last cycle's result enters the write buffer
    if result.valid & result.write then
      if buffer_count = BUFFER_DEPTH then
        error "write buffer overflow";
      end;
      buffer[buffer_count].word := result.word;
      buffer[buffer_count].data := result.data;
      buffer_count := buffer_count + 1;
    end;

    result := next_result;
  end;
end;

startstate "after init sweep"
begin
  for w: word_t do
    sram[w] := 0;
    newest[w] := 0;
  end;
  for l: lane_t do
    head[l].valid := false;
    undefine head[l].word;
  end;
  priority := 0;
  read.valid := false;
  undefine read.scrub;
  undefine read.word;
  result.valid := false;
  undefine result.write;
  undefine result.word;
  undefine result.data;
  buffer_count := 0;
  undefine buffer;
  scrub_count := 0;
  scrub_pointer := 0;
  overdue_cycles := 0;
end;

invariant "no write is lost"
  forall w: word_t do
    view(w) = newest[w]
  end;

invariant "two pending scrubs are read in time"
  overdue_cycles <= SCRUB_WAIT;

invariant "no scrub request is lost"
  scrub_count < SCRUB_LIMIT;

liveness "lanes and write buffer drain"
  !head[0].valid & !head[1].valid & !read.valid & !result.valid & buffer_count = 0 & scrub_count = 0;
