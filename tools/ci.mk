# The place-and-route command of flow/checks.mk: at the make file's thread count, and on one thread.
PNR ?= laypnr -threads $(THREADS) -exit
PNR_ONE ?= laypnr -threads 1 -exit
