# The core clock at 800 ps, faster than either revision, which the routed levels cannot meet.
set ::core_period 800.0
