# ers level, its functional ECOs ers_eco1 and ers_eco2, the area-recovered level ers_area and revision B, ers_revb

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include flow/eco1.mk
include flow/area.mk
include flow/eco2.mk
include flow/revb.mk
include project.mk
