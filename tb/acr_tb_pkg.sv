// Testbench helpers

package acr_tb_pkg;

  typedef string words_t[$];
  typedef logic [63:0] values_t[$];

  // Report a failed check and stop
  function automatic void bench_fail(string reason);
    $display("[%0.2f ns] BENCH FAIL: %s", $realtime, reason);
    $error("%s", reason);
    $finish;
  endfunction

  // Split a line into words, dropping any comment
  function automatic words_t split_words(string line);
    words_t words;
    string word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == "#")
        break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  // Parse a decimal or 0x-prefixed number
  function automatic bit parse_number(string word, bit hex_only, output logic [63:0] value);
    int first = 0;
    int base = hex_only ? 16 : 10;
    value = 0;
    if (word.len() > 2 && word.getc(0) == "0" && (word.getc(1) == "x" || word.getc(1) == "X")) begin
      base = 16;
      first = 2;
    end
    if (word.len() <= first)
      return 0;
    for (int i = first; i < word.len(); i++) begin
      byte character = word.getc(i);
      int digit;
      if (character >= "0" && character <= "9")
        digit = character - "0";
      else if (base == 16 && character >= "a" && character <= "f")
        digit = character - "a" + 10;
      else if (base == 16 && character >= "A" && character <= "F")
        digit = character - "A" + 10;
      else
        return 0;
      if (base == 16 && value[63:60] != 0)
        return 0;
      value = value * base + 64'(digit);
    end
    return 1;
  endfunction

  // Read a file of one hex value a line
  function automatic values_t read_hex_file(string path, int digits);
    values_t values;
    string line;
    int file = $fopen(path, "r");
    int number = 0;
    if (file == 0)
      bench_fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      words_t words = split_words(line);
      logic [63:0] value;
      number++;
      if (words.size() == 0)
        continue;
      if (words.size() != 1 || words[0].len() != digits || !parse_number(words[0], 1, value))
        bench_fail($sformatf("%s line %0d is not %0d hex digits: %s", path, number, digits, line));
      values.push_back(value);
    end
    $fclose(file);
    return values;
  endfunction

endpackage
