const
  SHARD_BITS_MAX: 6;

  -- full width with a few seeds
  BASE_BITS: 10;
  LEFT_SHIFT: 6;
  RIGHT_SHIFT: 5;
  SAMPLES: 4;

  -- every seed at a scaled width of 2 bank bits and 1 row bit, with the shifts scaled alike
  SCALED_BASE_BITS: 3;
  SCALED_LEFT_SHIFT: 2;
  SCALED_RIGHT_SHIFT: 1;

type
  width_t: 0..BASE_BITS+SHARD_BITS_MAX;
  index_t: 0..65535;
  word_t: 0..8388607;
  shard_bits_t: 0..SHARD_BITS_MAX;

var
  scaled: boolean;
  shard_bits: shard_bits_t;
  low: index_t;
  high: index_t;

function sample(i: index_t): index_t;
begin
  switch i
    case 0: return 0;
    case 1: return 65535;
    case 2: return 23130;
    else return 42435;
  end;
end;

function seed(i: index_t): index_t;
begin
  if scaled then
    return i;
  end;
  return sample(i);
end;

function limit(): index_t;
begin
  if scaled then
    return (1 << (SCALED_BASE_BITS + shard_bits)) - 1;
  end;
  return SAMPLES - 1;
end;

function bijective(): boolean;
var seen: array[0..65535] of boolean;
var width: width_t;
var left: width_t;
var right: width_t;
var size: word_t;
var mask_low: word_t;
var mask_high: word_t;
var step: word_t;
begin
  if scaled then
    width := SCALED_BASE_BITS + shard_bits;
    left := SCALED_LEFT_SHIFT;
    right := SCALED_RIGHT_SHIFT;
  else
    width := BASE_BITS + shard_bits;
    left := LEFT_SHIFT;
    right := RIGHT_SHIFT;
  end;
  size := 1 << width;
  mask_low := seed(low) % size;
  mask_high := seed(high) % size;

  for x := 0 to size - 1 do
    seen[x] := false;
  end;
  for x := 0 to size - 1 do
    step := (x ^ mask_low) % size;
    step := (step + mask_high) % size;
    step := (step ^ (step << left)) % size;
    step := step ^ (step >> right);
    if seen[step] then
      return false;
    end;
    seen[step] := true;
  end;
  return true;
end;

startstate
begin
  scaled := false;
  shard_bits := 0;
  low := 0;
  high := 0;
end;

-- the maps form a tree, so that both threads have work, and each map is visited once
rule "next seed high"
  high < limit()
==>
begin
  high := high + 1;
end;

rule "next seed low"
  high = 0 & low < limit()
==>
begin
  low := low + 1;
end;

rule "next shard width"
  high = 0 & low = 0 & shard_bits < SHARD_BITS_MAX
==>
begin
  shard_bits := shard_bits + 1;
end;

rule "scaled widths"
  high = 0 & low = 0 & shard_bits = 0 & !scaled
==>
begin
  scaled := true;
end;

rule "back to the first map"
  high = limit()
==>
begin
  scaled := false;
  shard_bits := 0;
  low := 0;
  high := 0;
end;

invariant "hash is a bijection"
  bijective();
