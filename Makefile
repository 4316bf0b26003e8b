# ers level and its functional ECO ers_eco1

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include flow/eco1.mk
include project.mk
