# Metal-only ECO names

# Read the change's names from the environment
# ECO_NAME names the result files, ECO_PREFIX the intermediate layouts
# and the new nets, and ECO_PATCH the script of connections.
foreach name {ECO_NAME ECO_PREFIX ECO_PATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set result $::env(ECO_NAME)
set patched $::env(ECO_PREFIX)_patched
set scratch $::env(ECO_PREFIX)_scratch
set routed_scratch $::env(ECO_PREFIX)_routed_scratch
set new_prefix eco_$::env(ECO_PREFIX)_
set label eco_$::env(ECO_PREFIX)
set patch_script [file normalize $::env(ECO_PATCH)]
