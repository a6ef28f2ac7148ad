# step 2k-1 holds the inputs of cycle k, which its rising edge k takes, and step 2k the outputs after that edge
function hex(bits,    text, i, j, digit) {
  while (length(bits) % 4) bits = "0" bits
  text = ""
  for (i = 1; i <= length(bits); i += 4) {
    digit = 0
    for (j = 0; j < 4; j++) digit = digit * 2 + substr(bits, i + j, 1)
    text = text substr("0123456789abcdef", digit + 1, 1)
  }
  sub(/^0+/, "", text)
  return text == "" ? "0" : text
}

$1 ~ /^[0-9]+$/ && $2 ~ /^\\/ {
  value[$1, substr($2, 2)] = hex($NF)
  if ($1 > last) last = $1
}

END {
  count = split("read_data read_error enable threshold distance wait_timeout throttle_time period burst load", outputs, " ")
  for (step = skip + 1; step <= last && !found; step++)
    for (i = 1; i <= count; i++)
      if (value[step, outputs[i] "_a"] != value[step, outputs[i] "_b"]) {
        found = step
        print "  after edge " int(step / 2) ": " outputs[i] " " value[step, outputs[i] "_a"] " in the reference, " \
          value[step, outputs[i] "_b"] " in pfe_regs (hex)"
      }
  if (!found) {
    print "  no output differs, so a register held in common does"
    exit
  }
  for (step = 1; step < found; step += 2)
    print "  cycle " int(step / 2) + 1 " inputs: rst_n " value[step, "rst_n"] " access " value[step, "access"] \
      " access_write " value[step, "access_write"] " access_addr " value[step, "access_addr"] " access_wdata " \
      value[step, "access_wdata"] " evt_pulse " value[step, "evt_pulse"]
}
