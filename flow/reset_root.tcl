# The core reset's root net: the output of the multiplexer behind the core
# synchronizer's last stage, which drives every core reset pin

proc reset_root {stage_pattern} {
  set stage_q [get_pins -of_objects [get_cells $stage_pattern] -filter {direction == output}]
  foreach pin [get_pins -of_objects [get_nets -of_objects $stage_q] -filter {direction == input}] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]] && ![get_property $cell is_sequential]} {
      return [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $cell -filter {direction == output}]]]
    }
  }
  error "reset: no reset multiplexer behind $stage_pattern"
}
