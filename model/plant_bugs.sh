#!/bin/sh
# Plant known bugs in copies of the models

set -u
src=$1
out=$2
threads=$3
mkdir -p "$out"
failed=0

# Copy a model with one edit; the case passes when the verifier reports an
# error that contains the expected text
plant() {
  name=$1
  model=$2
  expect=$3
  edit=$4
  echo "mutant $name: planting in a copy of $model"
  sed -e "$edit" "$src/$model.m" > "$out/$name.m"
  if cmp -s "$src/$model.m" "$out/$name.m"; then
    echo "mutant $name: the edit changed nothing"
    failed=1
    return
  fi
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1 ||
     ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "mutant $name: the copy does not build"
    failed=1
    return
  fi
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  if grep -q "No error found" "$out/$name.log" || ! grep -q -- "$expect" "$out/$name.log"; then
    echo "mutant $name: NOT caught (expected \"$expect\", log $out/$name.log)"
    failed=1
    return
  fi
  echo "mutant $name: caught, \"$expect\" after $(grep -c '^Rule' "$out/$name.log") steps"
}

# Mesh messages

plant ack_in_request_class mesh_messages "deadlock" '
/rule "send CompAck"/,/end;$/ s/\[ACK\]/[REQ]/
/rule "home takes a CompAck"/,/==>/ s/    tx\[a\]\[ACK\]\.valid/    tx[a][REQ].valid \& tx[a][REQ].op = CompAck/
/rule "home takes a CompAck"/,/^  end;/ s/alias m: tx\[a\]\[ACK\]/alias m: tx[a][REQ]/
/rule "home takes a request"/,/==>/ s/    tx\[a\]\[REQ\]\.valid &/    tx[a][REQ].valid \& tx[a][REQ].op != CompAck \&/'

plant miss_ignores_write_back mesh_messages "write-back from an agent that does not own the line" '
s/^    !WbMatch(a, agent\[a\]\.core\.line) &$/    true \&/'

plant snoop_before_comp_ack mesh_messages "snoop before the line's CompAck" '
s/^    transaction\[e\]\.phase != EntryFree & transaction\[e\]\.phase != Queued &$/& transaction[e].phase != WaitAck \&/'

plant dirty_victim_dropped mesh_messages "read returns a stale value" '
/rule "miss"/,/rule "send read"/ s/        if w\.state = M then/        if false then/'

plant home_ignores_snp_resp_wb mesh_messages "write-back from an agent that does not own the line" '
/case SnpRespWb:/,/end;$/ s/t\.phase := WaitWb;/t.phase := SendFill;/'

# Bank pipeline

plant no_pending_row_forwarding bank_pipeline "a line is held in one way at most" '
s/^  port_row := CurrentRow();$/  port_row := macro;/'

plant no_hold_after_lookup bank_pipeline "read returns a stale capability tag" '
s/^  return stage\[1\]\.valid & !stage\[1\]\.merged;$/  return false;/'

plant hold_after_stores_only bank_pipeline "a line is held in one way at most" '
s/^  return stage\[1\]\.valid & !stage\[1\]\.merged;$/  return stage[1].valid \& !stage[1].merged \& (stage[1].kind = Store | stage[1].kind = Partial);/'

plant interlock_from_data_read bank_pipeline "read returns a stale value" '
s/^    stage\[k\]\.valid & stage\[k\]\.kind = Partial & stage\[k\]\.line = x$/    k >= 3 \& &/'

plant fill_from_miss_copy bank_pipeline "no update is lost" '
s/^    exclusive: boolean;$/&\n    row: Row;/
s/^      buffer\[s\]\.way := w;$/&\n      buffer[s].row := lookup;/
s/^      w := buffer\[s\]\.way;$/      row := buffer[s].row;\n&/'

plant victim_with_partial_store bank_pipeline "no update is lost" '
s/^  return WayReserved(w) |$/  return WayReserved(w) | false \&/'

if [ $failed -ne 0 ]; then
  echo "mutants: FAILED"
  exit 1
fi
echo "mutants: every planted bug was caught"
