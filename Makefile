# ers level

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include project.mk
