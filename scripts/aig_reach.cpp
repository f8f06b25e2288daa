// ============================================================================
// aig_reach.cpp  Explicit-state reachability over a binary AIGER model
// ============================================================================
//
// Reads a binary AIGER file (as Yosys write_aiger -zinit writes it: every
// latch starts at 0) and its Yosys map file, and visits every state that
// the model can reach from the initial state under every value of its
// inputs, breadth first, each distinct state once. Named outputs give the
// checks:
//
//   bad                 must be 0 on every reachable transition; the first
//                       transition with bad = 1 is reported with the input
//                       trace that leads to it, and the exit status is 1
//   current_valid,      the smallest value of 511 - pass_cycle over the
//   back_valid,         transitions with both valids 1 is reported as the
//   pass_cycle          hand-over margin
//   commit, commits,    the pass sizes committed, by pass number, are
//   commit_count        listed, so that the report shows which scenarios
//                       the search covered
//
// Usage: aig_reach MODEL.aig MODEL.map [MAX_STATES [SEED]]
// With a SEED, every latch but the harness's reset_count starts at a
// pseudo-random value instead of 0, as registers without a reset do in
// hardware; reset_count starts at 0, so that the reset is applied.
// Exit status: 0 when the search ended with every reachable state visited
// and bad never 1; 1 when bad was reached; 2 on any other outcome (a file
// that does not parse, a missing output, the state limit reached).

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace {

[[noreturn]] void fail(const std::string &message) {
  std::fprintf(stderr, "aig_reach: %s\n", message.c_str());
  std::exit(2);
}

struct Model {
  unsigned maxvar = 0, inputs = 0, latches = 0, outputs = 0, ands = 0;
  std::vector<unsigned> latch_next;       // literal
  std::vector<unsigned> output_lit;       // literal
  std::vector<unsigned> and_lhs, and_rhs0, and_rhs1;
  std::vector<std::string> input_name;    // name[bit]
  std::vector<std::string> latch_name;    // name of the signal, per latch
  std::map<std::string, std::vector<int>> output_bits;  // name -> output index per bit
};

unsigned read_number(std::istream &in) {
  unsigned value = 0;
  unsigned shift = 0;
  while (true) {
    int byte = in.get();
    if (byte == EOF) {
      fail("unexpected end of the AND section");
    }
    value |= unsigned(byte & 0x7f) << shift;
    if (!(byte & 0x80)) {
      return value;
    }
    shift += 7;
  }
}

Model read_model(const char *aig_path, const char *map_path) {
  Model m;
  std::ifstream in(aig_path, std::ios::binary);
  if (!in) {
    fail(std::string("cannot open ") + aig_path);
  }
  std::string header;
  std::getline(in, header);
  std::istringstream hs(header);
  std::string tag;
  hs >> tag >> m.maxvar >> m.inputs >> m.latches >> m.outputs >> m.ands;
  if (tag != "aig" || !hs) {
    fail("not a binary AIGER header: " + header);
  }
  std::string extra;
  if (hs >> extra) {
    fail("AIGER 1.9 sections (bad, constraint, justice) are not read: " + header);
  }
  for (unsigned i = 0; i < m.latches; i++) {
    std::string line;
    std::getline(in, line);
    std::istringstream ls(line);
    unsigned next = 0;
    ls >> next;
    if (!ls) {
      fail("latch line does not parse: " + line);
    }
    unsigned init = 0;
    if (ls >> init && init != 0) {
      fail("latch " + std::to_string(i) + " does not start at 0");
    }
    m.latch_next.push_back(next);
  }
  for (unsigned i = 0; i < m.outputs; i++) {
    std::string line;
    std::getline(in, line);
    std::istringstream ls(line);
    unsigned lit = 0;
    ls >> lit;
    if (!ls) {
      fail("output line does not parse: " + line);
    }
    m.output_lit.push_back(lit);
  }
  unsigned lhs = 2 * (m.inputs + m.latches + 1);
  for (unsigned i = 0; i < m.ands; i++, lhs += 2) {
    unsigned delta0 = read_number(in);
    unsigned delta1 = read_number(in);
    unsigned rhs0 = lhs - delta0;
    unsigned rhs1 = rhs0 - delta1;
    if (delta0 == 0 || rhs0 > lhs) {
      fail("AND gate " + std::to_string(i) + " does not parse");
    }
    m.and_lhs.push_back(lhs);
    m.and_rhs0.push_back(rhs0);
    m.and_rhs1.push_back(rhs1);
  }
  if (2 * m.maxvar != lhs - 2) {
    fail("variable count does not match the header");
  }

  m.input_name.assign(m.inputs, "");
  std::ifstream mp(map_path);
  if (!mp) {
    fail(std::string("cannot open ") + map_path);
  }
  std::string line;
  while (std::getline(mp, line)) {
    std::istringstream ls(line);
    std::string kind, name;
    unsigned index = 0, bit = 0;
    ls >> kind >> index >> bit >> name;
    if (!ls) {
      fail("map line does not parse: " + line);
    }
    if (kind == "input") {
      if (index >= m.inputs) {
        fail("map names input " + std::to_string(index) + " beyond the model");
      }
      m.input_name[index] = name + (bit ? "[" + std::to_string(bit) + "]" : "");
    } else if (kind == "output") {
      if (index >= m.outputs) {
        fail("map names output " + std::to_string(index) + " beyond the model");
      }
      auto &bits = m.output_bits[name];
      if (bits.size() <= bit) {
        bits.resize(bit + 1, -1);
      }
      bits[bit] = int(index);
    } else if (kind == "latch") {
      if (index >= m.latches) {
        fail("map names latch " + std::to_string(index) + " beyond the model");
      }
      m.latch_name.resize(m.latches);
      m.latch_name[index] = name;
    } else if (kind != "init" && kind != "wire") {
      fail("map line of unknown kind: " + line);
    }
  }
  return m;
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 3) {
    fail("usage: aig_reach MODEL.aig MODEL.map [MAX_STATES [SEED]]");
  }
  Model m = read_model(argv[1], argv[2]);
  size_t max_states = argc > 3 ? std::strtoull(argv[3], nullptr, 10) : 50000000;
  const bool random_start = argc > 4;
  uint64_t seed = argc > 4 ? std::strtoull(argv[4], nullptr, 10) : 0;
  if (random_start && m.latch_name.size() != m.latches) {
    fail("the map does not name every latch");
  }

  auto need = [&](const std::string &name) -> const std::vector<int> & {
    auto it = m.output_bits.find(name);
    if (it == m.output_bits.end()) {
      fail("the model has no output " + name);
    }
    for (int index : it->second) {
      if (index < 0) {
        fail("output " + name + " lacks a bit in the map");
      }
    }
    return it->second;
  };
  const auto &o_bad = need("bad");
  const auto &o_end_busy = need("end_busy");
  const auto &o_writ_busy = need("writ_busy");
  const auto &o_late_start = need("late_start");
  const auto &o_current_valid = need("current_valid");
  const auto &o_back_valid = need("back_valid");
  const auto &o_pass_cycle = need("pass_cycle");
  const auto &o_commit = need("commit");
  const auto &o_commits = need("commits");
  const auto &o_commit_count = need("commit_count");

  // Free inputs: every input that a gate, a latch or an output reads. An
  // input that nothing reads cannot change a state or a check, and is listed
  // as such; the clock is one, since the latches take it implicitly.
  std::vector<uint8_t> read(m.maxvar + 1, 0);
  for (unsigned a = 0; a < m.ands; a++) {
    read[m.and_rhs0[a] >> 1] = 1;
    read[m.and_rhs1[a] >> 1] = 1;
  }
  for (unsigned next : m.latch_next) {
    read[next >> 1] = 1;
  }
  for (unsigned out : m.output_lit) {
    read[out >> 1] = 1;
  }
  std::vector<unsigned> free_inputs;
  std::map<std::string, unsigned> unread;
  for (unsigned i = 0; i < m.inputs; i++) {
    if (m.input_name[i].empty()) {
      fail("input " + std::to_string(i) + " has no name in the map");
    }
    if (read[1 + i]) {
      free_inputs.push_back(i);
    } else {
      std::string base = m.input_name[i].substr(0, m.input_name[i].find('['));
      unread[base]++;
    }
  }
  std::printf("aig_reach: inputs read:");
  for (unsigned i : free_inputs) {
    std::printf(" %s", m.input_name[i].c_str());
  }
  std::printf("\naig_reach: inputs that no gate, latch or output reads:");
  for (auto &u : unread) {
    std::printf(" %s (%u bits)", u.first.c_str(), u.second);
  }
  std::printf("\n");
  if (free_inputs.size() > 6) {
    fail("more than six inputs are read");
  }
  const unsigned combos = 1u << free_inputs.size();

  const unsigned words = (m.latches + 63) / 64;
  // Inputs that nothing reads stay at 0
  std::vector<uint8_t> value(m.maxvar + 1);

  auto lit = [&](unsigned literal) -> uint8_t {
    return value[literal >> 1] ^ (literal & 1);
  };
  auto field = [&](const std::vector<int> &bits) -> unsigned {
    unsigned v = 0;
    for (size_t b = 0; b < bits.size(); b++) {
      v |= unsigned(lit(m.output_lit[bits[b]])) << b;
    }
    return v;
  };

  // Visited states, packed one after another, with the state and input
  // that first reached each, and an open-addressed table of their indices
  std::vector<uint64_t> packed;
  std::vector<uint32_t> parent;
  std::vector<uint8_t> parent_input;
  std::vector<uint32_t> table(size_t(1) << 20, UINT32_MAX);
  size_t count = 0;
  auto state_at = [&](size_t index) { return packed.data() + index * words; };
  auto hash_of = [&](const uint64_t *state) {
    uint64_t h = 1469598103934665603ull;
    for (unsigned w = 0; w < words; w++) {
      h ^= state[w];
      h *= 1099511628211ull;
      h ^= h >> 29;
    }
    return h;
  };
  auto grow = [&]() {
    std::vector<uint32_t> bigger(table.size() * 2, UINT32_MAX);
    size_t mask = bigger.size() - 1;
    for (uint32_t index : table) {
      if (index == UINT32_MAX) {
        continue;
      }
      size_t slot = hash_of(state_at(index)) & mask;
      while (bigger[slot] != UINT32_MAX) {
        slot = (slot + 1) & mask;
      }
      bigger[slot] = index;
    }
    table.swap(bigger);
  };
  // Index of the state, adding it when new; second is true when added
  auto insert = [&](const uint64_t *state, uint32_t from, uint8_t input) -> std::pair<uint32_t, bool> {
    if (2 * (count + 1) > table.size()) {
      grow();
    }
    size_t mask = table.size() - 1;
    size_t slot = hash_of(state) & mask;
    while (table[slot] != UINT32_MAX) {
      if (std::memcmp(state_at(table[slot]), state, words * sizeof(uint64_t)) == 0) {
        return {table[slot], false};
      }
      slot = (slot + 1) & mask;
    }
    packed.insert(packed.end(), state, state + words);
    parent.push_back(from);
    parent_input.push_back(input);
    table[slot] = uint32_t(count);
    return {uint32_t(count++), true};
  };

  // Room for the state limit is reserved at once (pages are taken only as
  // they are written), so that no growth copies the tables
  packed.reserve(max_states * words);
  parent.reserve(max_states);
  parent_input.reserve(max_states);
  {
    std::vector<uint64_t> initial(words, 0);
    bool reset_found = false;
    for (unsigned l = 0; random_start && l < m.latches; l++) {
      seed = seed * 6364136223846793005ull + 1442695040888963407ull;
      if (m.latch_name[l] == "reset_count") {
        reset_found = true;
      } else if (seed >> 33 & 1) {
        initial[l >> 6] |= uint64_t(1) << (l & 63);
      }
    }
    if (random_start && !reset_found) {
      fail("no latch named reset_count to hold at 0");
    }
    insert(initial.data(), UINT32_MAX, 0);
  }

  unsigned smallest_margin = 1000;
  uint32_t margin_state = UINT32_MAX;
  std::set<std::pair<unsigned, unsigned>> pass_sizes;
  size_t depth = 0;
  size_t layer_begin = 0;
  size_t layer_end = 1;
  size_t transitions = 0;
  std::vector<uint64_t> next(words);

  auto report_trace = [&](uint32_t state, unsigned input, const char *what) {
    std::vector<std::pair<uint32_t, unsigned>> chain;
    chain.push_back({state, input});
    for (uint32_t s = state; parent[s] != UINT32_MAX; s = parent[s]) {
      chain.push_back({parent[s], parent_input[s]});
    }
    std::printf("aig_reach: %s, %zu cycles from the initial state\n", what, chain.size());
    std::printf("aig_reach: cycles with an input at 1:");
    for (size_t k = chain.size(); k-- > 0;) {
      unsigned in = chain[k].second;
      for (size_t i = 0; i < free_inputs.size(); i++) {
        if (in >> i & 1) {
          std::printf(" %zu:%s", chain.size() - 1 - k, m.input_name[free_inputs[i]].c_str());
        }
      }
    }
    std::printf("\n");
  };

  auto evaluate = [&](const uint64_t *state, unsigned input) {
    value[0] = 0;
    for (size_t i = 0; i < free_inputs.size(); i++) {
      value[1 + free_inputs[i]] = input >> i & 1;
    }
    for (unsigned l = 0; l < m.latches; l++) {
      value[1 + m.inputs + l] = state[l >> 6] >> (l & 63) & 1;
    }
    for (unsigned a = 0; a < m.ands; a++) {
      value[m.and_lhs[a] >> 1] = lit(m.and_rhs0[a]) & lit(m.and_rhs1[a]);
    }
  };

  // Transitions are evaluated 64 at a time, one bit of a word per
  // transition; the first 4,096 are evaluated one at a time as well, and
  // the two must agree
  std::vector<uint64_t> word_value(m.maxvar + 1);
  auto literal_word = [&](unsigned literal) -> uint64_t {
    uint64_t v = word_value[literal >> 1];
    return (literal & 1) ? ~v : v;
  };
  auto field_bit = [&](const std::vector<int> &bits, unsigned lane) -> unsigned {
    unsigned v = 0;
    for (size_t b = 0; b < bits.size(); b++) {
      v |= unsigned(literal_word(m.output_lit[bits[b]]) >> lane & 1) << b;
    }
    return v;
  };
  std::vector<std::pair<uint32_t, uint8_t>> batch;
  std::vector<uint64_t> next_batch(64 * words);
  size_t checked = 0;

  auto run_batch = [&]() -> int {
    const size_t n = batch.size();
    const uint64_t used = n == 64 ? ~uint64_t(0) : (uint64_t(1) << n) - 1;
    // Only the constant, the inputs and the latches are gathered; every AND
    // gate is written before it is read
    std::fill(word_value.begin(), word_value.begin() + 1 + m.inputs + m.latches, 0);
    for (size_t j = 0; j < n; j++) {
      const uint64_t *state = state_at(batch[j].first);
      for (unsigned l = 0; l < m.latches; l++) {
        word_value[1 + m.inputs + l] |= (state[l >> 6] >> (l & 63) & 1) << j;
      }
      for (size_t i = 0; i < free_inputs.size(); i++) {
        word_value[1 + free_inputs[i]] |= uint64_t(batch[j].second >> i & 1) << j;
      }
    }
    for (unsigned a = 0; a < m.ands; a++) {
      word_value[m.and_lhs[a] >> 1] = literal_word(m.and_rhs0[a]) & literal_word(m.and_rhs1[a]);
    }
    transitions += n;

    const uint64_t bad_word = literal_word(m.output_lit[o_bad[0]]) & used;
    if (bad_word) {
      unsigned j = unsigned(__builtin_ctzll(bad_word));
      std::string what = "bad reached (";
      what += field_bit(o_end_busy, j) ? "end_busy " : "";
      what += field_bit(o_writ_busy, j) ? "writ_busy " : "";
      what += field_bit(o_late_start, j) ? "late_start " : "";
      what.back() = ')';
      report_trace(batch[j].first, batch[j].second, what.c_str());
      std::printf("aig_reach: FAIL after %zu states\n", count);
      return 1;
    }
    uint64_t both = literal_word(m.output_lit[o_current_valid[0]]) &
                    literal_word(m.output_lit[o_back_valid[0]]) & used;
    while (both) {
      unsigned j = unsigned(__builtin_ctzll(both));
      both &= both - 1;
      unsigned margin = 511 - field_bit(o_pass_cycle, j);
      if (margin < smallest_margin) {
        smallest_margin = margin;
        margin_state = batch[j].first;
      }
    }
    uint64_t commits_now = literal_word(m.output_lit[o_commit[0]]) & used;
    while (commits_now) {
      unsigned j = unsigned(__builtin_ctzll(commits_now));
      commits_now &= commits_now - 1;
      pass_sizes.insert({field_bit(o_commits, j), field_bit(o_commit_count, j)});
    }

    std::fill(next_batch.begin(), next_batch.end(), 0);
    for (unsigned l = 0; l < m.latches; l++) {
      uint64_t v = literal_word(m.latch_next[l]) & used;
      while (v) {
        unsigned j = unsigned(__builtin_ctzll(v));
        v &= v - 1;
        next_batch[j * words + (l >> 6)] |= uint64_t(1) << (l & 63);
      }
    }

    // One at a time, for the first transitions
    for (size_t j = 0; j < n && checked < 4096; j++, checked++) {
      evaluate(state_at(batch[j].first), batch[j].second);
      std::fill(next.begin(), next.end(), 0);
      for (unsigned l = 0; l < m.latches; l++) {
        if (lit(m.latch_next[l])) {
          next[l >> 6] |= uint64_t(1) << (l & 63);
        }
      }
      if (std::memcmp(next.data(), &next_batch[j * words], words * sizeof(uint64_t)) != 0 ||
          field(o_bad) != field_bit(o_bad, unsigned(j))) {
        fail("the evaluations 64 at a time and one at a time disagree");
      }
    }

    for (size_t j = 0; j < n; j++) {
      if (insert(&next_batch[j * words], batch[j].first, batch[j].second).second && count >= max_states) {
        std::printf("aig_reach: state limit %zu reached at depth %zu; no verdict\n", max_states, depth);
        return 2;
      }
    }
    batch.clear();
    return 0;
  };

  while (layer_begin < layer_end) {
    for (size_t s = layer_begin; s < layer_end; s++) {
      for (unsigned input = 0; input < combos; input++) {
        batch.push_back({uint32_t(s), uint8_t(input)});
        if (batch.size() == 64) {
          if (int status = run_batch()) {
            return status;
          }
        }
      }
    }
    if (!batch.empty()) {
      if (int status = run_batch()) {
        return status;
      }
    }
    layer_begin = layer_end;
    layer_end = count;
    depth++;
    if (depth % 500 == 0) {
      std::fprintf(stderr, "aig_reach: depth %zu, %zu states\n", depth, count);
    }
  }

  std::printf("aig_reach: %zu states, %zu transitions, depth %zu; every reachable state visited\n",
              count, transitions, depth);
  std::printf("aig_reach: passes committed (pass number: blocks):");
  for (auto &p : pass_sizes) {
    std::printf(" %u:%u", p.first + 1, p.second);
  }
  std::printf("\n");
  if (margin_state == UINT32_MAX) {
    std::printf("aig_reach: no back end was valid while a pass ran; no margin\n");
  } else {
    std::printf("aig_reach: smallest hand-over margin %u cycles\n", smallest_margin);
    report_trace(margin_state, 0, "smallest margin");
  }
  std::printf("aig_reach: PASS\n");
  return 0;
}
