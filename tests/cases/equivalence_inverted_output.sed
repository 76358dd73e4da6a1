# The buffer that drives ring_out_valid becomes an inverter of the same threshold.
/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/ {
  N
  s/^ BUFx[0-9a-z]*\(_ASAP7_75t_[A-Z]* [^\n]*\n *\.Y(ring_out_valid));\)$/ INVx2\1/
}
