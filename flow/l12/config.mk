# Bullace-ACQ twelve-lane derivative: layout settings on the updated kit

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export DESIGN_NAME = bullace_acq_l12
export DESIGN_NICKNAME = bullace_acq_l12

include $(FLOW_SOURCE)/l12/settings.mk
