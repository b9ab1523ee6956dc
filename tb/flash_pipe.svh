// Register requests of tools/flash_update.py through named pipes, served by the including
// module's host_write and host_read tasks
int flash_pipe_requests = 0;

task automatic serve_flash_pipe(input string base, output bit ended);
  int    requests, answers, pause_ns;
  string line, op;
  logic [31:0] address, data;

  ended = 0;
  requests = $fopen({base, ".req"}, "r");
  if (requests == 0) begin
    $display("ERROR: flash pipe: cannot open %s.req", base);
    return;
  end
  // Read and write, so that the open does not wait for a reader that may never come
  answers = $fopen({base, ".ack"}, "w+");
  while ($fgets(line, requests) > 0) begin
    flash_pipe_requests++;
    void'($sscanf(line, "%s", op));
    if (op == "w" && $sscanf(line, "w %h %h", address, data) == 2) begin
      host_write(address[15:0], data);
    end else if (op == "r" && $sscanf(line, "r %h", address) == 1) begin
      host_read(address[15:0], data);
      $fwrite(answers, "%08x\n", data);
      $fflush(answers);
    end else if (op == "p" && $sscanf(line, "p %d", pause_ns) == 1) begin
      #(real'(pause_ns));
    end else if (op == "end") begin
      ended = 1;
      break;
    end else begin
      $display("ERROR: flash pipe: bad request '%s'", line);
      break;
    end
  end
  $fclose(answers);
  $fclose(requests);
endtask
