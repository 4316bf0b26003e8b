# ers level

.DEFAULT_GOAL := place

include flow/flow.mk
include scripts/checks.mk
include project.mk
