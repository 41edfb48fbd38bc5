# The router's own commands that only the ECO stage uses, apart from tools/layout_hooks.tcl, so that the base's
# stages, whose checksums take in that file, do not run again for them.

# the router's own mending of the markers left on a routed design; the caller counts them again
proc mend_route_markers {} {
  return [finish_route -verbose]
}
