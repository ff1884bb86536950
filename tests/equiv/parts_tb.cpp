#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "verilated.h"
#include PAIR_HEADER

struct Field {
  const char *name;
  int port;  // 0 in_a, 1 in_b, 2 in_mode
  int lsb;
  int width;
  bool corners;  // five extreme values, else every value (mode) or random only
};

#ifdef PART_SCALAR
static const std::vector<Field> fields = {
  {"x_re", 0, 0, 25, true},  {"x_im", 0, 25, 25, true}, {"x_exp", 0, 50, 10, false},
  {"y_re", 1, 0, 25, true},  {"y_im", 1, 25, 25, true}, {"y_exp", 1, 50, 10, false},
  {"mode", 2, 0, 4, false},
};
#else
static const std::vector<Field> fields = {
  {"a_re", 0, 0, 32, true}, {"a_im", 0, 32, 32, true},
  {"b_re", 1, 0, 18, true}, {"b_im", 1, 18, 18, true},
};
#endif

static uint64_t state = 1;

static uint64_t next_random() {
  uint64_t z = (state += 0x9e3779b97f4a7c15ull);
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
  return z ^ (z >> 31);
}

static uint64_t mask(int width) { return width == 64 ? ~0ull : (1ull << width) - 1; }

static uint64_t corner(int index, int width) {
  switch (index) {
    case 0: return 1ull << (width - 1);        // most negative
    case 1: return mask(width - 1);            // most positive
    case 2: return 0;
    case 3: return 1;
    default: return mask(width);               // -1
  }
}

struct Bench {
  PAIR_CLASS top;
  uint64_t cycles = 0;
  uint64_t vectors = 0;
  uint64_t differences = 0;

  void tick(const uint64_t *ports, bool reset) {
    top.in_a = ports[0];
    top.in_b = ports[1];
    top.in_mode = ports[2];
    top.rst = reset;
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    cycles++;
    if (!reset) vectors++;
    if (top.differ) {
      if (differences < 5)
        std::printf("difference at cycle %llu\n", (unsigned long long)cycles);
      differences++;
    }
  }

  void apply(const std::vector<uint64_t> &values, bool reset) {
    uint64_t ports[3] = {0, 0, 0};
    for (size_t i = 0; i < fields.size(); i++)
      ports[fields[i].port] |= (values[i] & mask(fields[i].width)) << fields[i].lsb;
    tick(ports, reset);
  }
};

int main(int argc, char **argv) {
  uint64_t count = argc > 1 ? std::strtoull(argv[1], nullptr, 10) : 10000000ull;
  state = argc > 2 ? std::strtoull(argv[2], nullptr, 10) : 1;

  Bench bench;
  std::vector<uint64_t> zero(fields.size(), 0), values(fields.size());

  // RESET
  for (int i = 0; i < 3; i++) bench.apply(zero, true);

  // EXTREME VALUES
  // Every combination of the five corners per operand, with every mode and random exponents.
  uint64_t combinations = 1;
  for (const Field &field : fields)
    if (field.corners) combinations *= 5;
    else if (field.port == 2) combinations <<= field.width;
  for (uint64_t n = 0; n < combinations; n++) {
    uint64_t rest = n;
    for (size_t i = 0; i < fields.size(); i++) {
      const Field &field = fields[i];
      if (field.corners) { values[i] = corner(rest % 5, field.width); rest /= 5; }
      else if (field.port == 2) { values[i] = rest & mask(field.width); rest >>= field.width; }
      else values[i] = next_random();
    }
    bench.apply(values, false);
  }
  uint64_t corner_vectors = bench.vectors;

  // RANDOM VALUES
  // A reset every 4096 cycles on average checks that both parts clear alike.
  while (bench.vectors - corner_vectors < count) {
    for (size_t i = 0; i < fields.size(); i++) values[i] = next_random();
    bool reset = (next_random() & 4095) == 0;
    bench.apply(values, reset);
  }

  // DRAIN
  for (int i = 0; i < 4; i++) bench.apply(zero, false);

  std::printf("cycles %llu, corner vectors %llu, random vectors %llu, differences %llu\n",
              (unsigned long long)bench.cycles, (unsigned long long)corner_vectors,
              (unsigned long long)(bench.vectors - corner_vectors - 4),
              (unsigned long long)bench.differences);
  bench.top.final();
  return bench.differences == 0 ? 0 : 1;
}
