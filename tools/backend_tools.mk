# ===========================================================================
# backend_tools.mk : layout tool options of the back-end stages
# ===========================================================================

# laypnr's tree builder spends skew on timing unless its own -max_skew bounds
# it. The list is comma-separated, as the stages' other lists are.
CTS_TOOL_OPTIONS ?= -max_skew,$(CTS_MAX_SKEW)
