# Layout tool commands, where tools.mk leaves them undefined
PNR      ?= laypnr
OPENROAD ?= openroad
