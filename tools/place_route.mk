# Place and route tool for the layout flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr
