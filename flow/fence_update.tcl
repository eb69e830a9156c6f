# FENCE MEMBERS
# Port buffers and repair buffers that feed only a fenced unit join its fence before they are legalized.
source [file join [file dirname [info script]] fences.tcl]
::shiso_fence_update
