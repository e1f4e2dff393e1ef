# Flops that must be on a scan chain

# Count the flops of a netlist by their exemption
# Spare flops wait, tied, for an ECO, which must be able to use one without restitching a chain.
# Reset synchronizers assert asynchronously, which no scan flop of the kit can.
$1 ~ /^(SDFH|SDFL|DFF|ASYNC_DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_/ {
  name = $2
  sub(/^\\/, "", name)
  if (name ~ /^spare_/) {
    spares++
  } else if ($1 ~ /^DFFASR/ && name ~ /_sync\./) {
    synchronizers++
  } else {
    if ($1 !~ /^SDF/) plain++
    chained++
  }
}

# Print the count, with the exempt flops on the side
END {
  printf "scan flops: %s: %d flops must be on a chain (%d of them plain flops), %d spare and %d reset synchronizer flops exempt\n", \
    FILENAME, chained, plain, spares, synchronizers > "/dev/stderr"
  print chained + 0
}
