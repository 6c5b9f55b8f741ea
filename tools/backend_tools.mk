# ===========================================================================
# backend_tools.mk : layout tool options of the back-end stages
# ===========================================================================

# laypnr's tree builder spends skew on timing unless its own -max_skew bounds
# it. Its -max_sink_slew bounds the slew at register clock pins at the flow's
# slow corner: with buffers of size 4 in the tree, five registers behind one
# leaf had 164 ps at the typical corner, over sign-off's 150 ps, when the
# builder aimed at the libraries' slew. The list is comma-separated, as the
# stages' other lists are.
CTS_MAX_SINK_SLEW ?= 0.15
CTS_TOOL_OPTIONS  ?= -max_skew,$(CTS_MAX_SKEW),-max_sink_slew,$(CTS_MAX_SINK_SLEW)
