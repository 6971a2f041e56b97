# the stitch's chain list with the first two flip-flops of the first chain swapped
/^chain / { chains++ }
chains == 1 && /^  [^ ]+ [^ (]+$/ && !/scan_in|scan_out/ && ++flops <= 2 {
  if (flops == 1) { held = $0; next }
  print; print held; next
}
{ print }
