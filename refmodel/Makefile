# Reference model library and mrmodel front end

BUILD_DIR ?= $(CURDIR)/../build/refmodel
CC = gcc
CFLAGS = -O2 -std=c11 -Wall -Wextra -Werror
AR ?= ar

LIBRARY_SOURCES = image.c reconstruct.c visit.c tiles.c
LIBRARY_OBJECTS = $(LIBRARY_SOURCES:%.c=$(BUILD_DIR)/%.o)

all: $(BUILD_DIR)/mrmodel $(BUILD_DIR)/libmrmodel.a

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/%.o: %.c mr_model.h | $(BUILD_DIR)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD_DIR)/libmrmodel.a: $(LIBRARY_OBJECTS)
	rm -f $@
	$(AR) rcs $@ $^

$(BUILD_DIR)/mrmodel: $(BUILD_DIR)/mrmodel.o $(BUILD_DIR)/libmrmodel.a
	$(CC) $(CFLAGS) $^ -o $@ -lm

clean:
	rm -f $(LIBRARY_OBJECTS) $(BUILD_DIR)/mrmodel.o $(BUILD_DIR)/libmrmodel.a $(BUILD_DIR)/mrmodel

.PHONY: all clean
