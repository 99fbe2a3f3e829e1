# TIMING ECO
# Used on the routed database, not yet run. It will hold the 0.8889 ns round of the top: the
# constraints read with core_period at 888.9 and the partitions' ECO views, sizing,
# threshold-voltage swaps and buffering only, within 4% of the top's instances, and the list of
# changed instances for the ECO record.
