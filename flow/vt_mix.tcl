set cells 0
set fast 0
set fast_fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast
    if {[regexp {^(SDF|DFF|ICG|BUF|INV|CKINV|HB)} [$master getName]]} { incr fast_fixed }
  }
}
set fast_limit [expr {int(floor($slvt_share * $cells))}]
puts [format "vt_mix: %d of %d cells SLVT (%.1f%%, at most %d), %d of them flops, clock gates or buffers" \
  $fast $cells [expr {100.0 * $fast / $cells}] $fast_limit $fast_fixed]
if {$fast > $fast_limit || $fast_fixed > 0} {
  error "the Vt mix breaks its limit"
}
