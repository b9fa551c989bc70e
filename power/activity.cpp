// One pass over a gate-level VCD: pin toggles and high times, flop clock
// edges and Q changes, SRAM cycles by enable.

#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fcntl.h>
#include <string>
#include <unistd.h>
#include <unordered_map>
#include <vector>

namespace {

struct Bit {
  int64_t last_time = -1;
  int64_t high_time = 0;
  int32_t toggles2 = 0;   // half transitions, X and Z count half
  int32_t settled2 = 0;   // the same, once per timestamp
  char value = 0;
  char start = 0;         // value before the current timestamp
};

struct Var {
  std::string path;
  int width = 1;
  int msb = 0;
  int lsb = 0;
  bool ranged = false;
  int32_t first_bit = -1;
};

struct Flop {
  std::string name;
  int32_t clock = -1;
  int32_t q = -1;
  int64_t clocked = 0;
  int64_t changed = 0;
  int64_t pending_time = -1;
};

struct Clock {
  std::string name;
  int32_t bit = -1;
  int64_t edges = 0, first = -1, last = -1;
};

struct Sram {
  std::string name;
  int32_t clock = -1, enable = -1, write = -1, read = -1, bist = -1;
  int64_t edges = 0, enabled = 0, reads = 0, writes = 0, both = 0, bist_cycles = 0;
  int64_t first_cycle = -1, last_cycle = -1;
  int64_t pending_time = -1;
  int64_t by_state[8] = {};  // edges by enable, write and read level
};

[[noreturn]] void fail(const std::string &message) {
  std::fprintf(stderr, "activity: %s\n", message.c_str());
  std::exit(1);
}

bool unknown(char value) { return value != '0' && value != '1'; }

char lower(char value) {
  if (value == 'X') return 'x';
  if (value == 'Z') return 'z';
  return value;
}

// Identifier codes of up to three characters index a flat table. Longer
// ones go through a hash map.
constexpr int kBase = 94;
constexpr int kFlat = kBase + kBase * kBase + kBase * kBase * kBase;

class Codes {
 public:
  Codes() : flat_(kFlat, -1) {}

  int32_t find(const char *text, size_t length) const {
    if (length >= 1 && length <= 3) return flat_[index(text, length)];
    auto found = long_.find(std::string(text, length));
    return found == long_.end() ? -1 : found->second;
  }

  int32_t &slot(const std::string &code) {
    if (code.size() >= 1 && code.size() <= 3) return flat_[index(code.data(), code.size())];
    return long_.emplace(code, -1).first->second;
  }

 private:
  static int index(const char *text, size_t length) {
    int offset = length == 1 ? 0 : (length == 2 ? kBase : kBase + kBase * kBase);
    int value = 0;
    for (size_t position = length; position-- > 0;) value = value * kBase + (text[position] - 33);
    return offset + value;
  }

  std::vector<int32_t> flat_;
  std::unordered_map<std::string, int32_t> long_;
};

class Reader {
 public:
  explicit Reader(const char *path) {
    fd_ = open(path, O_RDONLY);
    if (fd_ < 0) fail(std::string("cannot open ") + path + ": " + std::strerror(errno));
    buffer_.resize(kChunk + kLine);
  }
  ~Reader() { close(fd_); }

  // Next line without its newline, or false at the end of the file.
  bool line(const char *&text, size_t &length) {
    for (;;) {
      const char *newline = static_cast<const char *>(std::memchr(head_, '\n', tail_ - head_));
      if (newline) {
        text = head_;
        length = newline - head_;
        head_ = newline + 1;
        return true;
      }
      if (eof_) {
        if (head_ == tail_) return false;
        text = head_;
        length = tail_ - head_;
        head_ = tail_;
        return true;
      }
      refill();
    }
  }

 private:
  static constexpr size_t kChunk = 64 << 20;
  static constexpr size_t kLine = 1 << 20;

  void refill() {
    size_t rest = tail_ - head_;
    if (rest > kLine) fail("a line is longer than 1 MB");
    std::memmove(buffer_.data(), head_, rest);
    ssize_t got = read(fd_, buffer_.data() + rest, kChunk);
    if (got < 0) fail(std::string("read error: ") + std::strerror(errno));
    if (got == 0) eof_ = true;
    head_ = buffer_.data();
    tail_ = buffer_.data() + rest + got;
  }

  int fd_;
  std::vector<char> buffer_;
  const char *head_ = nullptr;
  const char *tail_ = nullptr;
  bool eof_ = false;
};

std::vector<std::string> split(const char *text, size_t length) {
  std::vector<std::string> words;
  size_t position = 0;
  while (position < length) {
    while (position < length && (text[position] == ' ' || text[position] == '\t')) position++;
    size_t begin = position;
    while (position < length && text[position] != ' ' && text[position] != '\t') position++;
    if (position > begin) words.emplace_back(text + begin, position - begin);
  }
  return words;
}

class Activity {
 public:
  void header(Reader &reader, const std::string &scope_path) {
    std::vector<std::string> scope;
    for (size_t begin = 0, dot; begin <= scope_path.size(); begin = dot + 1) {
      dot = scope_path.find('.', begin);
      if (dot == std::string::npos) dot = scope_path.size();
      scope.push_back(scope_path.substr(begin, dot - begin));
    }
    std::vector<std::string> stack;
    std::vector<std::string> words;
    const char *text;
    size_t length;
    // Declarations can span lines, so words are gathered up to each $end.
    while (reader.line(text, length)) {
      for (auto &word : split(text, length)) words.push_back(word);
      if (words.empty() || words.back() != "$end") continue;
      const std::string &keyword = words[0];
      if (keyword == "$timescale") {
        std::string unit;
        for (size_t index = 1; index + 1 < words.size(); index++) unit += words[index];
        timescale_ = parse_timescale(unit);
      } else if (keyword == "$scope" && words.size() >= 3) {
        stack.push_back(words[2]);
      } else if (keyword == "$upscope") {
        if (stack.empty()) fail("unbalanced $upscope");
        stack.pop_back();
      } else if (keyword == "$var" && words.size() >= 6) {
        declare(stack, scope, words);
      } else if (keyword == "$enddefinitions") {
        return;
      }
      words.clear();
    }
    fail("no $enddefinitions");
  }

  bool has_scope() const { return !vars_.empty(); }

  void load_cells(const char *path) {
    FILE *file = std::fopen(path, "r");
    if (!file) fail(std::string("cannot open ") + path);
    char line[4096];
    while (std::fgets(line, sizeof line, file)) {
      auto words = split(line, std::strcspn(line, "\r\n"));
      if (words.empty() || words[0][0] == '#') continue;
      if (words[0] == "flop" && words.size() == 4) {
        Flop flop;
        flop.name = words[1];
        flop.clock = bit_of(words[1] + "/" + words[2]);
        flop.q = bit_of(words[1] + "/" + words[3]);
        flops_.push_back(flop);
      } else if (words[0] == "sram" && words.size() == 7) {
        Sram sram;
        sram.name = words[1];
        sram.clock = bit_of(words[1] + "/" + words[2]);
        sram.enable = bit_of(words[1] + "/" + words[3]);
        sram.write = bit_of(words[1] + "/" + words[4]);
        sram.read = bit_of(words[1] + "/" + words[5]);
        sram.bist = bit_of(words[1] + "/" + words[6]);
        srams_.push_back(sram);
      } else if (words[0] == "clock" && words.size() == 2) {
        Clock clock;
        clock.name = words[1];
        clock.bit = bit_of(words[1]);
        clocks_.push_back(clock);
      } else {
        fail(std::string("cannot read cell line: ") + line);
      }
    }
    std::fclose(file);
    if (clocks_.empty()) fail("no clock line in the cell list");
    rising_.assign(bits_.size(), {});
    for (size_t index = 0; index < flops_.size(); index++)
      rising_[flops_[index].clock].push_back(static_cast<int32_t>(index));
    for (size_t index = 0; index < srams_.size(); index++)
      rising_[srams_[index].clock].push_back(-1 - static_cast<int32_t>(index));
  }

  void values(Reader &reader) {
    const char *text;
    size_t length;
    while (reader.line(text, length)) {
      if (length == 0) continue;
      char lead = text[0];
      if (lead == '#') {
        int64_t time = std::strtoll(text + 1, nullptr, 10);
        if (time < time_) fail("time goes backwards at #" + std::to_string(time));
        settle();
        if (first_time_ < 0) first_time_ = time;
        time_ = time;
        timestamps_++;
      } else if (lead == '0' || lead == '1' || lead == 'x' || lead == 'X' || lead == 'z' || lead == 'Z') {
        int32_t first = codes_.find(text + 1, length - 1);
        if (first >= 0) change(first, lower(lead));
      } else if (lead == 'b' || lead == 'B') {
        const char *space = static_cast<const char *>(std::memchr(text, ' ', length));
        if (!space) fail("vector value without a code");
        int32_t first = codes_.find(space + 1, text + length - space - 1);
        if (first >= 0) vector_change(first, widths_[first], text + 1, space - text - 1);
      } else if (lead == 'r' || lead == 'R' || lead == '$') {
        continue;
      } else {
        fail("cannot read value line: " + std::string(text, length < 80 ? length : 80));
      }
    }
    settle();
    if (first_time_ < 0) fail("no timestamps");
  }

  void write(const std::string &out) {
    FILE *pins = open_out(out + "/pins.tsv");
    std::fprintf(pins, "path\ttoggles\thigh_time\tsettled_toggles\n");
    for (const Var &var : vars_) {
      for (int offset = 0; offset < var.width; offset++) {
        const Bit &bit = bits_[var.first_bit + offset];
        std::string name = var.path;
        if (var.ranged) {
          int index = var.msb >= var.lsb ? var.msb - offset : var.msb + offset;
          name += "[" + std::to_string(index) + "]";
        }
        int64_t high = bit.high_time;
        if (bit.value == '1' && bit.last_time >= 0) high += time_ - bit.last_time;
        int64_t settled = bit.settled2 + (bit.start != bit.value ? weight(bit.start, bit.value) : 0);
        std::fprintf(pins, "%s\t%.1f\t%lld\t%.1f\n", name.c_str(), bit.toggles2 / 2.0,
                     static_cast<long long>(high), settled / 2.0);
      }
    }
    std::fclose(pins);

    FILE *flops = open_out(out + "/flops.tsv");
    std::fprintf(flops, "instance\tclocked\tchanged\n");
    for (const Flop &flop : flops_)
      std::fprintf(flops, "%s\t%lld\t%lld\n", flop.name.c_str(), static_cast<long long>(flop.clocked),
                   static_cast<long long>(flop.changed));
    std::fclose(flops);

    FILE *srams = open_out(out + "/srams.tsv");
    std::fprintf(srams, "instance\tedges\tenabled\treads\twrites\tread_and_write\tbist\tfirst_cycle\tlast_cycle");
    for (int state = 0; state < 8; state++) std::fprintf(srams, "\tedges_%d%d%d", state >> 2, (state >> 1) & 1, state & 1);
    std::fprintf(srams, "\n");
    for (const Sram &sram : srams_) {
      std::fprintf(srams, "%s\t%lld\t%lld\t%lld\t%lld\t%lld\t%lld\t%lld\t%lld", sram.name.c_str(),
                   static_cast<long long>(sram.edges), static_cast<long long>(sram.enabled),
                   static_cast<long long>(sram.reads), static_cast<long long>(sram.writes),
                   static_cast<long long>(sram.both), static_cast<long long>(sram.bist_cycles),
                   static_cast<long long>(sram.first_cycle), static_cast<long long>(sram.last_cycle));
      for (int64_t count : sram.by_state) std::fprintf(srams, "\t%lld", static_cast<long long>(count));
      std::fprintf(srams, "\n");
    }
    std::fclose(srams);

    FILE *summary = open_out(out + "/summary.tsv");
    std::fprintf(summary, "timescale_s\t%g\n", timescale_);
    std::fprintf(summary, "first_time\t%lld\n", static_cast<long long>(first_time_));
    std::fprintf(summary, "last_time\t%lld\n", static_cast<long long>(time_));
    std::fprintf(summary, "timestamps\t%lld\n", static_cast<long long>(timestamps_));
    std::fprintf(summary, "scope_vars\t%zu\n", vars_.size());
    std::fprintf(summary, "scope_changes\t%lld\n", static_cast<long long>(changes_));
    for (const Clock &clock : clocks_) {
      std::fprintf(summary, "edges %s\t%lld\n", clock.name.c_str(), static_cast<long long>(clock.edges));
      std::fprintf(summary, "first_edge %s\t%lld\n", clock.name.c_str(), static_cast<long long>(clock.first));
      std::fprintf(summary, "last_edge %s\t%lld\n", clock.name.c_str(), static_cast<long long>(clock.last));
    }
    std::fclose(summary);
  }

 private:
  static double parse_timescale(const std::string &unit) {
    char *rest = nullptr;
    double number = std::strtod(unit.c_str(), &rest);
    std::string suffix(rest);
    if (suffix == "s") return number;
    if (suffix == "ms") return number * 1e-3;
    if (suffix == "us") return number * 1e-6;
    if (suffix == "ns") return number * 1e-9;
    if (suffix == "ps") return number * 1e-12;
    if (suffix == "fs") return number * 1e-15;
    fail("cannot read timescale " + unit);
  }

  static int64_t weight(char from, char to) { return unknown(from) || unknown(to) ? 1 : 2; }

  static FILE *open_out(const std::string &path) {
    FILE *file = std::fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    return file;
  }

  // Keeps the dut's own nets and ports and the pins of its leaf cells, one
  // scope below it. Deeper scopes are cell internals.
  void declare(const std::vector<std::string> &stack, const std::vector<std::string> &scope,
               const std::vector<std::string> &words) {
    if (stack.size() < scope.size() || stack.size() > scope.size() + 1) return;
    for (size_t level = 0; level < scope.size(); level++)
      if (stack[level] != scope[level]) return;
    std::string instance = stack.size() > scope.size() ? stack.back() : "";
    if (words[1] == "real" || words[1] == "parameter" || words[1] == "event") return;

    const std::string &code = words[3];
    std::string name = words[4];
    Var var;
    var.width = std::atoi(words[2].c_str());
    if (var.width < 1) fail("bad width in $var " + name);
    std::string range = words.size() > 6 ? words[5] : "";
    size_t bracket = name.find('[');
    if (range.empty() && bracket != std::string::npos && name[0] != '\\') {
      range = name.substr(bracket);
      name = name.substr(0, bracket);
    }
    if (!range.empty()) {
      int msb = 0, lsb = 0;
      if (std::sscanf(range.c_str(), "[%d:%d]", &msb, &lsb) == 2) {
        var.msb = msb;
        var.lsb = lsb;
        var.ranged = true;
      } else if (std::sscanf(range.c_str(), "[%d]", &msb) == 1) {
        var.msb = var.lsb = msb;
        var.ranged = true;
      }
      if (var.ranged && std::abs(var.msb - var.lsb) + 1 != var.width) fail("range and width differ for " + name);
    }
    var.path = instance.empty() ? name : instance + "/" + name;

    int32_t &slot = codes_.slot(code);
    if (slot >= 0) {
      // A second name for a known code shares its bits.
      var.first_bit = slot;
      if (widths_[slot] != var.width) fail("code " + code + " declared with two widths");
    } else {
      var.first_bit = static_cast<int32_t>(bits_.size());
      bits_.resize(bits_.size() + var.width);
      widths_.resize(bits_.size(), 0);
      widths_[var.first_bit] = var.width;
      slot = var.first_bit;
    }
    by_path_[var.path + (var.ranged && var.width == 1 ? "[" + std::to_string(var.msb) + "]" : "")] = var.first_bit;
    if (var.ranged && var.width > 1) {
      for (int offset = 0; offset < var.width; offset++) {
        int index = var.msb >= var.lsb ? var.msb - offset : var.msb + offset;
        by_path_[var.path + "[" + std::to_string(index) + "]"] = var.first_bit + offset;
      }
    }
    vars_.push_back(var);
  }

  int32_t bit_of(const std::string &path) const {
    auto found = by_path_.find(path);
    if (found == by_path_.end()) fail("no VCD variable for " + path);
    return found->second;
  }

  void change(int32_t index, char value) {
    Bit &bit = bits_[index];
    if (bit.last_time < 0) {
      bit.value = bit.start = value;
      bit.last_time = time_;
      return;
    }
    if (bit.last_time != time_) {
      if (bit.start != bit.value) bit.settled2 += weight(bit.start, bit.value);
      bit.start = bit.value;
      if (bit.value == '1') bit.high_time += time_ - bit.last_time;
      bit.last_time = time_;
    }
    if (value == bit.value) return;
    if (time_ > first_time_) changes_++;
    bit.toggles2 += weight(bit.value, value);
    bool rising = bit.value == '0' && value == '1';
    bit.value = value;
    if (rising) rise(index);
  }

  void vector_change(int32_t first, int width, const char *text, size_t length) {
    // Values are right-aligned and extended with 0, or with X or Z when
    // the leading digit is one.
    char fill = '0';
    if (length > 0 && unknown(lower(text[0]))) fill = lower(text[0]);
    for (int offset = 0; offset < width; offset++) {
      int from_right = width - 1 - offset;
      char value = from_right < static_cast<int>(length) ? lower(text[length - 1 - from_right]) : fill;
      change(first + offset, value);
    }
  }

  void rise(int32_t index) {
    for (Clock &clock : clocks_) {
      if (index != clock.bit) continue;
      clock.edges++;
      if (clock.first < 0) clock.first = time_;
      clock.last = time_;
    }
    if (rising_.empty()) return;
    for (int32_t listener : rising_[index]) {
      if (listener >= 0) {
        Flop &flop = flops_[listener];
        if (flop.pending_time != time_) {
          flop.pending_time = time_;
          pending_flops_.push_back(listener);
        }
      } else {
        Sram &sram = srams_[-1 - listener];
        if (sram.pending_time != time_) {
          sram.pending_time = time_;
          pending_srams_.push_back(-1 - listener);
        }
      }
    }
  }

  char before(int32_t index) const {
    const Bit &bit = bits_[index];
    return bit.last_time == time_ ? bit.start : bit.value;
  }

  // Called once every change of the current timestamp is in.
  void settle() {
    for (int32_t index : pending_flops_) {
      Flop &flop = flops_[index];
      flop.clocked++;
      if (bits_[flop.q].value != before(flop.q)) flop.changed++;
    }
    pending_flops_.clear();
    for (int32_t index : pending_srams_) {
      Sram &sram = srams_[index];
      sram.edges++;
      if (before(sram.bist) == '1') sram.bist_cycles++;
      bool enable = before(sram.enable) == '1';
      bool write = before(sram.write) == '1';
      bool read = before(sram.read) == '1';
      sram.by_state[enable * 4 + write * 2 + read]++;
      if (!enable) continue;
      sram.enabled++;
      sram.writes += write;
      sram.reads += read;
      sram.both += write && read;
      // Cycles are numbered by the first clock's edges.
      if (sram.first_cycle < 0) sram.first_cycle = clocks_[0].edges;
      sram.last_cycle = clocks_[0].edges;
    }
    pending_srams_.clear();
  }

  Codes codes_;
  std::vector<Var> vars_;
  std::vector<Bit> bits_;
  std::vector<int32_t> widths_;
  std::unordered_map<std::string, int32_t> by_path_;
  std::vector<Flop> flops_;
  std::vector<Sram> srams_;
  std::vector<std::vector<int32_t>> rising_;
  std::vector<int32_t> pending_flops_;
  std::vector<int32_t> pending_srams_;
  std::vector<Clock> clocks_;
  double timescale_ = 1e-9;
  int64_t time_ = 0;
  int64_t first_time_ = -1;
  int64_t timestamps_ = 0;
  int64_t changes_ = 0;
};

}  // namespace

int main(int argc, char **argv) {
  if (argc != 5) {
    std::fprintf(stderr, "usage: activity VCD SCOPE CELLS OUT\n");
    return 2;
  }
  Reader reader(argv[1]);
  Activity activity;
  activity.header(reader, argv[2]);
  if (!activity.has_scope()) {
    std::fprintf(stderr, "activity: no variables under scope %s\n", argv[2]);
    return 1;
  }
  activity.load_cells(argv[3]);
  activity.values(reader);
  activity.write(argv[4]);
  return 0;
}
