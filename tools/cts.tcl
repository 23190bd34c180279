# Options of the tree builder that the flow's own script leaves out: a bound
# on skew, so that it spends none on timing, and no copies of clock gates,
# which the equivalence and structure checks would have to follow.
set cts_options {-max_skew 60 -no_gate_clones}
