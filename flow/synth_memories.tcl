# Arrays become flip-flops here, before synthesis can widen them. An array
# written whole in one cycle (the sequencer's step words) would otherwise be
# regrouped into wider rows, and its flip-flops named by row rather than by
# element, so the check against the RTL would pair them with other elements.
memory_collect
memory_map

# The lane codes of the slots keep their encoding. As flip-flops they would
# otherwise be taken for state machines and recoded one-hot.
setattr -set fsm_encoding {"none"} qe_sequencer*/w:lanes_*
